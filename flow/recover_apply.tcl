source [file join [file dirname [info script]] common.tcl]

read_db $run/eco.odb
source [file join [file dirname [info script]] rvt.tcl]
flow_settings
set block [ord::get_db_block]
set db [ord::get_db]

# swaps chosen by recover.tcl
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
set tree [clock_tree_cells]
global_route -start_incremental
set input [open $run/recover_swaps.txt]
set count 0
while {[gets $input line] >= 0} {
  lassign $line name master
  set inst [$block findInst $name]
  set new [$db findMaster $master]
  if {$inst eq "NULL" || $new eq "NULL"} {
    error "recover: cannot swap $name to $master"
  }
  regsub {_(R|L|SL)$} [[$inst getMaster] getName] {} old_base
  regsub {_(R|L|SL)$} $master {} new_base
  if {$old_base ne $new_base} {
    error "recover: $name would change footprint from [[$inst getMaster] getName] to $master"
  }
  if {[dict exists $tree $name]} {
    error "recover: $name is a clock tree cell and keeps its flavour"
  }
  $inst swapMaster $new
  incr count
}
close $input
if {[routed_nets] != $routed} {
  error "recover: [expr {$routed - [routed_nets]}] nets lost their wires in the swaps"
}
puts "recover: $count swaps made, $routed routed nets kept"

write_db $run/recover.odb
write_def $run/recover.def
write_verilog $run/recover.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $run/recover.spef
read_spef -corner slow $run/recover.spef
read_spef -corner fast $run/recover.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_stage recover

# threshold-voltage mix
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $inst] || [$master getType] ne "CORE"} continue
  regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour
  dict incr cells $flavour
}
set total [tcl::mathop::+ {*}[dict values $cells]]
set out [open $reports/recover_flavours.rpt w]
foreach {flavour name} {R RVT L LVT SL SLVT} {
  set count [expr {[dict exists $cells $flavour] ? [dict get $cells $flavour] : 0}]
  puts $out [format "%-5s %6d cells %5.1f%%" $name $count [expr {100.0 * $count / $total}]]
}
close $out
puts [exec cat $reports/recover_flavours.rpt]
