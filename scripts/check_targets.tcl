source [file join [file dirname [info script]] .. flow common.tcl]

set database $::env(CHECK_DB)
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set failures 0

proc check {name passed detail} {
  global failures
  puts [format "%-5s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

if {![file exists $database]} {
  check database 0 "$database not found"
  exit 1
}
read_db $database
source [file join [file dirname [info script]] .. flow rvt.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell count and threshold voltage mix
set cells 0
set slvt 0
set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $inst]} continue
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set slvt [dict get $flavours SL]
# the specification's corrected estimate at 2 segments (Sizing)
set estimate 70000
set over [expr {100.0 * ($cells - $estimate) / $estimate}]
check placed_cells [expr {$cells > 0 && $over <= 10.0}] \
  [format "%d cells, %+.1f%% against the estimate of %d, at most +10%%" $cells $over $estimate]
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
check slvt_share [expr {$cells > 0 && $share <= 28.0}] [format "%.1f%% SLVT (%d cells), at most 28%%" $share $slvt]
puts [format "flavours: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" {*}[lmap flavour {R L SL} {
  expr {$cells ? 100.0 * [dict get $flavours $flavour] / $cells : 0}}]]

# accumulator file in its fence
set prefix u_correlator/u_accumulator_file/
set region [$block findRegion accumulator_file]
set fence [expr {$region eq "NULL" ? "" : [lindex [$region getBoundaries] 0]}]
set members 0
set stray {}
set file_area 0.0
foreach inst [$block getInsts] {
  if {![string match $prefix* [$inst getName]]} continue
  incr members
  set box [$inst getBBox]
  set file_area [expr {$file_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  if {$fence eq "" || [$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] ||
      [$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax]} {
    lappend stray [$inst getName]
  }
}
if {$fence eq ""} {
  check file_fence 0 "no region accumulator_file"
  check file_area 0 [format "%.1f um2 in %d cells, no fence to compare" $file_area $members]
} else {
  check file_fence [expr {$members > 0 && ![llength $stray]}] [expr {[llength $stray] ?
    "[llength $stray] of $members cells outside, first [lindex $stray 0]" : "$members cells inside"}]
  set fence_area [expr {double([$fence getDX]) * [$fence getDY] / $dbu / $dbu}]
  set fill [expr {100.0 * $file_area / $fence_area}]
  check file_area [expr {$members > 0 && $fill <= 60.0}] \
    [format "%.1f um2 in %d cells, %.1f%% of the %.0f um2 fence, at most 60%%" $file_area $members $fill $fence_area]
}

# wires and clock tree
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# A tree is there once a clock port drives buffers rather than its registers.
set tree 0
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[regexp {^(BUF|CKINV|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set tree 1
    }
  }
}

# constraints and parasitics
# A routed database is timed from the SPEF files of its views when they are newer than
# the database, else from a fresh global route. Placement estimates serve before routing.
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc [file join [file dirname [info script]] .. constraints ssbs_$mode.sdc]
flow_settings
if {$tree} {
  set_propagated_clock [all_clocks]
}
set spef_files {}
foreach {corner suffix} {slow ss fast ff} {
  set file $run/views/$::env(DESIGN_NAME)_$suffix.spef
  if {[file exists $file] && [file mtime $file] >= [file mtime $database]} {
    dict set spef_files $corner $file
  }
}
if {$routed && [dict size $spef_files] == 2} {
  dict for {corner file} $spef_files {
    read_spef -corner $corner $file
  }
  set source "SPEF of the views"
} elseif {$routed} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set source "global-route estimate"
} else {
  estimate_parasitics -placement
  set source "placement estimate"
}

# read and write slack of the file at slow
# Scan hops from an entry register to a scan input are no reads, so they are left out.
proc worst_path {paths skip} {
  set worst ""
  foreach path_end $paths {
    set pin [$path_end pin]
    if {[dict exists $skip [get_full_name [$pin instance]]] || [get_property $pin lib_pin_name] eq "SI"} continue
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

proc slack_check {name path_end} {
  global source
  if {$path_end eq ""} {
    check $name 0 "no timed path ($source)"
    return
  }
  set slack [sta::time_sta_ui [$path_end slack]]
  set start [get_full_name [[[$path_end path] start_path] pin]]
  set end [get_full_name [$path_end pin]]
  check $name [expr {$slack >= 0}] [format "%.1f ps, %s to %s (%s)" $slack $start $end $source]
}

set entries {}
set entry_cells {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[string match ${prefix}entry* $name]} {
    dict set entries $name 1
    lappend entry_cells $cell
  }
}
if {![dict size $entries]} {
  check file_read 0 "no entry registers under $prefix"
  check file_write 0 "no entry registers under $prefix"
} else {
  set data_pins [get_pins -of_objects $entry_cells -filter "lib_pin_name == D"]
  set reads [find_timing_paths -from $entry_cells -path_delay max -corner slow -sort_by_slack \
    -group_path_count 1000 -endpoint_path_count 1]
  slack_check file_read [worst_path $reads $entries]
  set writes [find_timing_paths -to $data_pins -path_delay max -corner slow -sort_by_slack \
    -group_path_count 1 -endpoint_path_count 1]
  slack_check file_write [worst_path $writes {}]
}

# port registers against the mean clock arrival
# Clocks, resets and scan_en carry no budget, and the scan ports have one only in shift mode.
if {!$tree} {
  check port_arrival 1 "not judged before the clock tree"
} else {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set skipped {clk pclk rst_n presetn scan_en}
  if {$mode ne "shift"} {
    lappend skipped scan_in* scan_out*
  }
  set port_registers {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set skip 0
    foreach pattern $skipped {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} continue
    set input [expr {[get_property $port direction] eq "input"}]
    foreach path_end [find_timing_paths {*}[expr {$input ? "-from" : "-to"}] $port -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1] {
      set pin [expr {$input ? [$path_end pin] : [[[$path_end path] start_path] pin]}]
      if {![$pin is_top_level_port]} {
        dict set port_registers [get_full_name [$pin instance]] $name
      }
    }
  }

  foreach clock {clk pclk} {
    if {![dict exists $latencies $clock]} {
      check port_arrival 0 "$clock has no propagated arrival at its registers"
      continue
    }
    set limit [expr {max(0.05 * [get_property [get_clocks $clock] period], 30.0)}]
    foreach corner {slow fast} {
      set times {}
      set counted 0
      set worst 0.0
      set worst_register ""
      dict for {pin corners} [dict get $latencies $clock] {
        lappend times [expr {[dict get $corners $corner] * 1e12}]
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      dict for {pin corners} [dict get $latencies $clock] {
        set register [get_full_name [$pin instance]]
        if {![dict exists $port_registers $register]} continue
        incr counted
        set offset [expr {[dict get $corners $corner] * 1e12 - $mean}]
        if {abs($offset) > abs($worst)} {
          set worst $offset
          set worst_register "$register ([dict get $port_registers $register])"
        }
      }
      check port_arrival [expr {$counted > 0 && abs($worst) <= $limit}] [format \
        "%s %s, %d port registers, worst %+.1f ps from the mean of %.1f ps, limit %.1f ps, %s" \
        $clock $corner $counted $worst $mean $limit $worst_register]
    }
  }
}

puts [expr {$failures ? "$failures checks failed" : "all checks passed"}]
exit [expr {$failures ? 1 : 0}]
