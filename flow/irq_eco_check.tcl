source [file join [file dirname [info script]] common.tcl]

# every cell of the CRC-fail ECO against the setup guard of the threshold-voltage
# recovery, in one mode, with the worst path through the new logic
set mode $::env(MODE)
read_db $run/irq.odb
source [file join [file dirname [info script]] rvt.tcl]
flow_settings
read_spef -corner slow $run/irq.spef
read_spef -corner fast $run/irq.spef
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints ssbs_$mode.sdc]
set_propagated_clock [all_clocks]

# the guard of the specification, raised only by the bad-input case
set guard [expr {[info exists ::env(ECO_GUARD)] ? $::env(ECO_GUARD) : 16.0}]
set input [open $run/irq_added.txt]
set names [split [string trim [read $input]] \n]
close $input

set sta_cells {}
foreach cell [sta::network_leaf_instances] {
  dict set sta_cells [[sta::sta_to_db_inst $cell] getName] $cell
}
set cells {}
foreach name $names {
  if {![dict exists $sta_cells $name]} {
    error "irq_eco: no cell $name"
  }
  lappend cells [dict get $sta_cells $name]
}

set out [open $reports/irq_check_$mode.rpt w]
set failing 0
set untimed 0
foreach name $names cell $cells {
  set worst INF
  set hold INF
  foreach pin [get_pins -of_objects $cell] {
    if {[sta::is_clock $pin]} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && ($hold eq "INF" || $slack < $hold)} {
      set hold $slack
    }
  }
  if {$worst eq "INF"} {
    incr untimed
    puts $out [format "  %-52s untimed" $name]
  } else {
    puts $out [format "  %-52s setup %8.2f  hold %8.2f%s" $name $worst $hold [expr {$worst < $guard ? "  under the guard" : ""}]]
    if {$worst < $guard} {
      incr failing
    }
  }
}
puts $out "mode $mode, added cells [llength $names], on no timed path $untimed, under the $guard ps guard $failing"
puts $out [format "worst setup slack slow %.3f ps, worst hold slack fast %.3f ps" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
close $out
report_checks -path_delay max -corner slow -through [get_pins -of_objects $cells -filter "direction == output"] \
  -format full_clock_expanded -digits 2 > $reports/irq_path_$mode.rpt
puts [exec cat $reports/irq_check_$mode.rpt]
if {$failing} {
  error "irq_eco: the guard check in $mode mode failed"
}
