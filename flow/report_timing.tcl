source [file join [file dirname [info script]] common.tcl]

# a stage's database timed in the flow's own constraints or in one sign-off mode
set stage $::env(STAGE)
set mode $::env(MODE)
read_db $run/$stage.odb
read_sdc [file join [file dirname [info script]] .. constraints ssbs_$mode.sdc]
flow_settings
estimate_parasitics -placement
if {$mode eq "flow"} {
  report_stage $stage
}

# cells between the launching register or port and the endpoint
proc logic_levels {path start} {
  set levels 0
  set counting 0
  foreach pin [lreverse [$path pins]] {
    if {$pin eq $start} {
      set counting 1
    } elseif {$counting && [$pin is_driver]} {
      incr levels
    }
  }
  return $levels
}

set out [open $reports/${stage}_$mode.rpt w]
puts $out "stage $stage, mode $mode, placement parasitics"
puts $out [format "setup wns ps slow  %.1f" [sta::worst_slack -max -corner slow]]
puts $out [format "setup tns ps slow  %.1f" [sta::total_negative_slack -max -corner slow]]
puts $out [format "hold wns ps fast   %.1f" [sta::worst_slack -min -corner fast]]
puts $out [format "hold tns ps fast   %.1f" [sta::total_negative_slack -min -corner fast]]
puts $out ""
puts $out "worst setup paths at slow"
puts $out [format "%9s  %6s  %-60s  %s" slack levels startpoint endpoint]
set worst {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1] {
  set path [$path_end path]
  set start [[$path start_path] pin]
  lappend worst [list [sta::time_sta_ui [$path_end slack]] [logic_levels $path $start] \
    [get_full_name $start] [get_full_name [$path_end pin]]]
}
foreach path [lrange [lsort -real -index 0 $worst] 0 9] {
  puts $out [format "%9.1f  %6d  %-60s  %s" {*}$path]
}
close $out
puts [exec cat $reports/${stage}_$mode.rpt]
