source [file join [file dirname [info script]] common.tcl]

read_db $run/route.odb
flow_settings
source [file join [file dirname [info script]] rvt.tcl]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# swaps chosen by eco.tcl, with no timing update in between
proc routed_nets {} {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  return $routed
}
set routed [routed_nets]
global_route -start_incremental
set input [open $run/eco_swaps.txt]
set count 0
while {[gets $input line] >= 0} {
  lassign $line name master
  set inst [$block findInst $name]
  set new [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $new eq "NULL"} {
    error "eco: cannot swap $name to $master"
  }
  $inst swapMaster $new
  incr count
}
close $input
if {[routed_nets] != $routed} {
  error "eco: [expr {$routed - [routed_nets]}] nets lost their wires in the swaps"
}
puts "eco: $count swaps made, $routed routed nets kept"

# electrical check against the Liberty limits
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $run/eco.odb
write_def $run/eco.def
write_verilog $run/eco.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $run/eco.spef
read_spef -corner slow $run/eco.spef
read_spef -corner fast $run/eco.spef
report_stage eco
