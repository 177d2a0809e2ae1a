source [file join [file dirname [info script]] common.tcl]

# every swap of the recovery against its guard, in one mode
set mode $::env(MODE)
read_db $run/recover.odb
source [file join [file dirname [info script]] rvt.tcl]
flow_settings
read_spef -corner slow $run/recover.spef
read_spef -corner fast $run/recover.spef
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints ssbs_$mode.sdc]
set_propagated_clock [all_clocks]

set sta_cells {}
foreach cell [sta::network_leaf_instances] {
  dict set sta_cells [[sta::sta_to_db_inst $cell] getName] $cell
}

set guard 16.0
set input [open $run/recover_swaps.txt]
set checked 0
set untimed 0
set failing {}
while {[gets $input line] >= 0} {
  set name [lindex $line 0]
  set worst INF
  if {![dict exists $sta_cells $name]} {
    error "recover: no cell $name"
  }
  foreach pin [get_pins -of_objects [dict get $sta_cells $name]] {
    if {[sta::is_clock $pin]} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  incr checked
  if {$worst eq "INF"} {
    incr untimed
  } elseif {$worst < $guard} {
    lappend failing [format "%s %.2f" $name $worst]
  }
}
close $input

set out [open $reports/recover_check_$mode.rpt w]
puts $out "mode $mode, swapped cells $checked, on no timed path $untimed, under the $guard ps guard [llength $failing]"
foreach line [lrange $failing 0 49] {
  puts $out "  $line"
}
close $out
puts [exec cat $reports/recover_check_$mode.rpt]
if {!$checked || [llength $failing]} {
  error "recover: the guard check in $mode mode failed"
}
