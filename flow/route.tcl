source [file join [file dirname [info script]] common.tcl]

read_db $run/cts.odb
flow_settings
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# global route
# global_route stops with an error while overflow remains, so detailed routing never
# starts on a congested placement.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage route_global

# repair on global-route parasitics
# Hold at FF read 5.3 ps worse once extracted than on global-route parasitics (8.1 and
# 2.8 ps in the build of commit 5a29758), so hold is repaired here with 6 ps to spare.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 6
global_route -start_incremental
join_fence
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage route_repair

# antennas
repair_antennas -iterations 5
check_placement -verbose

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

# fill and supplies
# Fill cells follow the Vt of their neighbours, so both flavours are given.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# The database and DEF are written before extraction, which drops the router's patches.
write_db $run/route.odb
write_def $run/route.def
write_verilog $run/route.v

# The extracted parasitics are read back for each corner, because a single read
# leaves the fast corner on the slow one's values.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $run/route.spef
read_spef -corner slow $run/route.spef
read_spef -corner fast $run/route.spef
report_stage route
