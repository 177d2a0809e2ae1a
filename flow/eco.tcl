source [file join [file dirname [info script]] common.tcl]

read_db $run/route.odb
flow_settings
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# parasitics of the routed design, as the route stage extracted them
read_spef -corner slow $run/route.spef
read_spef -corner fast $run/route.spef
report_stage eco_before

# placement and connectivity before the repair
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]
  }]
}
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_physical $inst]} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}
set before [snapshot]
set pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins [$net getName] [net_pins $net]
}

# repair on extracted parasitics
# Nets that the repair changes have no parasitics until the next extraction, so a
# pin swap or a new buffer looks better here than it routes. Setup is repaired by
# threshold voltage and size only, which keep the extracted nets, with 3 ps to spare.
# This extraction read hold within 0.6 ps of the sign-off run's, so hold keeps 3 ps.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 3 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal
repair_timing -hold -hold_margin 3

# Cells that kept their master and place are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_fence
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set after [snapshot]
set changed_cells [expr {[dict size $after] - [llength $locked]}]
puts "eco: $changed_cells cells new, resized or moved of [dict size $after]"

# Nets whose pins changed or moved lose their wires and are routed again.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $pins $name] && [dict get $pins $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# detailed_route takes no area, and its first passes visit the whole block however
# few nets lost their wires, so this costs about as much as a full routing pass.
if {$rerouted} {
  repair_antennas -iterations 5
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $reports/eco_antennas.rpt
}
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

write_db $run/eco.odb
write_def $run/eco.def
write_verilog $run/eco.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $run/eco.spef
read_spef -corner slow $run/eco.spef
read_spef -corner fast $run/eco.spef
report_stage eco
