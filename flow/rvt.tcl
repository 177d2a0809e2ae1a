# RVT cells for leakage recovery
# Their LEF is read after the database, so that the masters join its libraries, unless
# the database holds them already. Each group has one Liberty file a corner. The
# SIMPLE group also ships a later FF file, which is left out so that both corners use
# the release that sign-off reads.
if {[[ord::get_db] findLib asap7sc7p5t_28_R_1x_220121a] eq "NULL"} {
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
foreach {corner view} {slow SS fast FF} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set file [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_${view}_nldm_2*.lib*]] 0]
    read_liberty -corner $corner $file
  }
}

# clock tree cells, as a dict of instance names
# Every cell on a clock net that is not a register, latch or SRAM belongs to the tree,
# the CKINVDC dummy loads among them.
proc clock_tree_cells {} {
  set block [ord::get_db_block]
  set tree {}
  foreach port {clk pclk} {
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} $master]} continue
        if {[dict exists $tree [$inst getName]]} continue
        dict set tree [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $tree
}
