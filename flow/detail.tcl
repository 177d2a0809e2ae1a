source [file join [file dirname [info script]] common.tcl]

load_design $run/place.odb

# electrical repair, which also buffers scan_en for its slew at shift speed
estimate_parasitics -placement
repair_design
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
