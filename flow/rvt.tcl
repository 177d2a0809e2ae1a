# RVT cells for leakage recovery
# Their LEF is read after the database, so that the masters join its libraries. Each
# group has one Liberty file a corner. The SIMPLE group also ships a later FF file,
# which is left out so that both corners use the release that sign-off reads.
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach {corner view} {slow SS fast FF} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set file [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_${view}_nldm_2*.lib*]] 0]
    read_liberty -corner $corner $file
  }
}
