source [file join [file dirname [info script]] common.tcl]

load_design $run/place.odb

# port buffers
# Every port that switches meets a buffer, so that its load and drive do not depend
# on where the logic behind it is placed.
buffer_ports -inputs -outputs

# electrical repair, which also buffers scan_en for its slew at shift speed
# The slew margin covers the gap between the placement estimate and extraction, which
# left the accumulator file's address decode up to 25 ps over the limit at FF.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
join_fence
detailed_placement
check_placement -verbose

# timing repair at both corners
# Hold gets 10 ps of margin, which the clock tree and routing still take away.
# Setup repair may swap cells to SLVT, whose share the stage report gives.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
join_fence
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage detail
write_db $run/detail.odb
