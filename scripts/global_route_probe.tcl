source [file join [file dirname [info script]] .. flow common.tcl]

set out $::env(PROBE_OUT)
file mkdir $out

read_db $::env(PROBE_DB)
flow_settings
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# global route
# The command goes to tee as one list, since tee runs it in its own scope.
set_global_routing_layer_adjustment M2-M7 0.25
tee -file $out/global_route.log [list global_route -congestion_iterations 50 \
  -congestion_report_file $out/congestion.rpt -verbose]
estimate_parasitics -global_routing

# layer usage
set file [open $out/global_route.log]
set log [split [read $file] \n]
close $file
set first [lsearch -glob $log {*Final congestion report*}]
set last [lsearch -start [expr {max($first, 0)}] -glob $log {Total *}]
if {$first < 0 || $last < 0} {
  puts stderr "global_route_probe: no layer usage table in $out/global_route.log"
  exit 1
}
set usage [open $out/layer_usage.rpt w]
puts $usage [join [lrange $log [expr {$first + 1}] $last] \n]
close $usage

write_guides $out/route.guide
write_def $out/$::env(DESIGN_NAME).def

# GCell usage and capacity
# The router stores per GCell and layer the tracks of the GCell as capacity, and the
# tracks that wires take plus those that blockages and the layer adjustment remove as
# usage, so usage above capacity is overflow.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set grid [$block getGCellGrid]
set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
  lappend layers [[ord::get_db_tech] findLayer $name]
}
set gcells [open $out/gcells.txt w]
puts $gcells "dbu $dbu"
puts $gcells "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $gcells "layers [lmap layer $layers {$layer getName}]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $gcells "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $gcells "fence [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set x_ends [concat [lrange $xs 1 end] [$die xMax]]
set y_ends [concat [lrange $ys 1 end] [$die yMax]]
for {set column 0} {$column < [llength $xs]} {incr column} {
  for {set row 0} {$row < [llength $ys]} {incr row} {
    set line [list gcell [lindex $xs $column] [lindex $ys $row] [lindex $x_ends $column] [lindex $y_ends $row]]
    foreach layer $layers {
      lappend line [expr {int([$grid getCapacity $layer $column $row])}] [expr {int([$grid getUsage $layer $column $row])}]
    }
    puts $gcells [join $line]
  }
}
close $gcells

# cells between the launching register or port and the endpoint
# The start pin is the register's output (or the port), which drives the first
# level, so every driver after it is one level and nothing is taken off.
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

# timing
set report [open $out/timing.rpt w]
puts $report "database $::env(PROBE_DB), global-route parasitics"
foreach corner {slow fast} {
  puts $report [format "setup wns ps %-5s %.1f" $corner [sta::worst_slack -max -corner $corner]]
  puts $report [format "setup tns ps %-5s %.1f" $corner [sta::total_negative_slack -max -corner $corner]]
}
foreach corner {slow fast} {
  puts $report [format "hold wns ps %-5s  %.1f" $corner [sta::worst_slack -min -corner $corner]]
  puts $report [format "hold tns ps %-5s  %.1f" $corner [sta::total_negative_slack -min -corner $corner]]
}
puts $report ""
puts $report "worst setup paths at slow"
puts $report [format "%9s  %6s  %-60s  %s" slack levels startpoint endpoint]
set worst {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1] {
  set path [$path_end path]
  set start [[$path start_path] pin]
  lappend worst [list [sta::time_sta_ui [$path_end slack]] [logic_levels $path $start] \
    [get_full_name $start] [get_full_name [$path_end pin]]]
}
foreach path [lrange [lsort -real -index 0 $worst] 0 19] {
  puts $report [format "%9.1f  %6d  %-60s  %s" {*}$path]
}
close $report
puts [exec cat $out/timing.rpt]

# outputs present
# The congestion report is left out, because global_route writes it only while overflow remains.
foreach name [list layer_usage.rpt route.guide $::env(DESIGN_NAME).def gcells.txt timing.rpt] {
  if {![file exists $out/$name] || [file size $out/$name] == 0} {
    puts stderr "global_route_probe: $out/$name was not written"
    exit 1
  }
}
