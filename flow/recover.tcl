source [file join [file dirname [info script]] common.tcl]

read_db $run/eco.odb
source [file join [file dirname [info script]] rvt.tcl]
flow_settings
set block [ord::get_db_block]
set db [ord::get_db]

# The parasitics are read ahead of the constraints, so that the port budgets start at
# the routed tree's mean arrival, as in sign-off.
read_spef -corner slow $run/eco.spef
read_spef -corner fast $run/eco.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# After swapMaster, sta::worst_slack kept a negative slack on a dummy clock load
# whose own slack was infinite, so the worst slack is taken from the path ends.
proc worst {side} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $worst
}

puts [format "recover: start, setup wns %.2f ps, hold wns %.2f ps" [worst max] [worst min]]

# limits
# The flow SDC leaves scan_en free, so the shift paths into SI are timed here too,
# within the core period rather than the tester's.
set guard 16.0

# A fresh session after the swaps read some paths through swapped cells up to 1.2 ps
# lower than the session that chose them, because the port budgets then start at
# another register near the new mean clock arrival and the clock leaves carry flops
# of the other flavour. The choice therefore keeps 2 ps more than the guard.
set choice_guard [expr {$guard + 2.0}]
set hold_margin 3.0
set slew_share 0.9

set tree [clock_tree_cells]
puts "recover: [dict size $tree] clock tree cells keep their flavour"

# Cells on the nets of the block's pins keep their flavour too, so that the drive of
# the outputs, the load limits and the arcs of the timing models stay as released. An
# RVT output buffer brought each output's load limit from about 50.8 to 41.1 fF.
set port_cells {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach iterm [[$bterm getNet] getITerms] {
    dict set port_cells [[$iterm getInst] getName] 1
  }
}
puts "recover: [dict size $port_cells] cells on the nets of the pins keep their flavour"

# candidates
# Every other logic cell, register and hold buffer.
proc flavour {master} {
  regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> suffix
  return $suffix
}

proc twin {master flavour} {
  regsub {_(R|L|SL)$} [$master getName] _$flavour name
  [ord::get_db] findMaster $name
}

set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $inst] || [dict exists $tree [$inst getName]]} continue
  if {[dict exists $port_cells [$inst getName]]} continue
  if {[$master getType] ne "CORE" || [flavour $master] ni {L SL}} continue
  lappend candidates $inst
}
puts "recover: [llength $candidates] candidate cells"
set logic 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![is_physical $inst]} {
    incr logic
  }
}
if {[llength $candidates] < 0.5 * $logic} {
  error "recover: only [llength $candidates] candidates among $logic cells"
}

# worst slack of every path through a cell, in ps
# Cells are found through the timer's own instances, because names such as
# entry[275]$_DFFE_PP_ read as patterns in get_cells.
set sta_cells {}
foreach cell [sta::network_leaf_instances] {
  dict set sta_cells [[sta::sta_to_db_inst $cell] getName] $cell
}

proc cell_pins {inst} {
  global sta_cells
  set pins {}
  foreach pin [get_pins -of_objects [dict get $sta_cells [$inst getName]]] {
    if {![sta::is_clock $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc cell_slack {inst side} {
  global pins_of
  set worst 1e30
  foreach pin [dict get $pins_of [$inst getName]] {
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set pins_of {}
foreach inst $candidates {
  dict set pins_of [$inst getName] [cell_pins $inst]
}

# A pin's slack is its worst over both corners, which for setup is the slow one and
# for hold the fast one.
set hold_before {}
set original {}
foreach inst $candidates {
  dict set hold_before [$inst getName] [cell_slack $inst min]
  dict set original [$inst getName] [[$inst getMaster] getName]
}

# swaps in batches by slack
# Cells are taken from the most slack down. After each batch, every cell of the batch
# that now lies on a path under the guard goes back, until none does.
set swapped {}
proc swap_batch {batch flavour} {
  global swapped choice_guard
  foreach inst $batch {
    dict set swapped [$inst getName] [list $inst [[$inst getMaster] getName]]
    $inst swapMaster [twin [$inst getMaster] $flavour]
  }
  set kept [llength $batch]
  while 1 {
    set failing {}
    foreach inst $batch {
      if {[dict exists $swapped [$inst getName]] && [cell_slack $inst max] < $choice_guard} {
        lappend failing $inst
      }
    }
    if {![llength $failing]} break
    foreach inst $failing {
      undo_swap $inst
      incr kept -1
    }
  }
  return $kept
}

proc undo_swap {inst {whole 0}} {
  global swapped original
  lassign [dict get $swapped [$inst getName]] inst master
  if {$whole} {
    set master [dict get $original [$inst getName]]
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  dict unset swapped [$inst getName]
}

proc recover {from to batch_size} {
  global candidates choice_guard
  set ranked {}
  foreach inst $candidates {
    if {[flavour [$inst getMaster]] ne $from || [twin [$inst getMaster] $to] eq "NULL"} continue
    set slack [cell_slack $inst max]
    if {$slack >= $choice_guard} {
      lappend ranked [list $slack $inst]
    }
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  set kept 0
  for {set first 0} {$first < [llength $ranked]} {incr first $batch_size} {
    set batch {}
    foreach item [lrange $ranked $first [expr {$first + $batch_size - 1}]] {
      lappend batch [lindex $item 1]
    }
    incr kept [swap_batch $batch $to]
  }
  puts [format "recover: %s to %s in batches of %d, %d of %d tried kept, setup wns %.2f ps" \
    $from $to $batch_size $kept [llength $ranked] [worst max]]
}

# SLVT leaks about ten times as much as LVT, and LVT ten times as much as RVT, so the
# SLVT cells take the slack first. Cells sent back by a large batch try again in
# smaller ones. Batches of 20 took 13 minutes for 1,024 more RVT cells, 0.5% of the
# leakage, so LVT stops at batches of 200.
foreach batch_size {2000 200 20} {
  recover SL L $batch_size
}
foreach batch_size {2000 200} {
  recover L R $batch_size
}

# hold and slew
# A slower data path only gains hold, but a register's own hold time and clock pin
# differ between flavours. A swapped cell goes back where its hold slack falls under
# the margin and below its start, or where its output slew passes 90% of the limit.
proc output_slew {inst} {
  global sta_cells
  set worst 0.0
  foreach pin [get_pins -of_objects [dict get $sta_cells [$inst getName]] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach load [get_pins -of_objects $net] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
  }
  return $worst
}

set slew_limit [expr {$slew_share * 320}]
set returned_hold 0
set returned_slew 0
while 1 {
  set failing {}
  dict for {name item} $swapped {
    set inst [lindex $item 0]
    set hold [cell_slack $inst min]
    if {$hold < $hold_margin && $hold < [dict get $hold_before $name]} {
      lappend failing $inst
      incr returned_hold
    } elseif {[output_slew $inst] > $slew_limit} {
      lappend failing $inst
      incr returned_slew
    }
  }
  if {![llength $failing]} break
  foreach inst $failing {
    undo_swap $inst 1
  }
}
puts "recover: $returned_hold swaps undone for hold, $returned_slew for slew"

# last check over every swap, with every delay computed again
sta::delays_invalid
set returned 0
while 1 {
  set failing {}
  dict for {name item} $swapped {
    if {[cell_slack [lindex $item 0] max] < $choice_guard} {
      lappend failing [lindex $item 0]
    }
  }
  if {![llength $failing]} break
  foreach inst $failing {
    undo_swap $inst 1
    incr returned
  }
}
puts "recover: $returned swaps undone in the last check"

# chosen swaps, as instance and new master
set swaps [open $run/recover_swaps.txt w]
set changes {}
dict for {name master} $original {
  set inst [$block findInst $name]
  set now [[$inst getMaster] getName]
  if {$now ne $master} {
    puts $swaps [list $name $now]
    dict incr changes "[flavour [$db findMaster $master]] to [flavour [$inst getMaster]]"
  }
}
close $swaps

# flavour of every candidate at the end
set left {}
foreach inst $candidates {
  dict incr left [flavour [$inst getMaster]]
}

set out [open $reports/recover_choice.rpt w]
puts $out "clock_tree_cells [dict size $tree]"
puts $out "port_cells [dict size $port_cells]"
puts $out "candidates [llength $candidates]"
foreach change {{SL to L} {SL to R} {L to R}} {
  puts $out "swaps_[string map {{ } _} $change] [expr {[dict exists $changes $change] ? [dict get $changes $change] : 0}]"
}
foreach flavour {SL L R} {
  puts $out "candidates_end_$flavour [expr {[dict exists $left $flavour] ? [dict get $left $flavour] : 0}]"
}
puts $out "undone_hold $returned_hold"
puts $out "undone_slew $returned_slew"
puts $out "undone_last_check $returned"
puts $out [format "setup_wns_ps %.2f" [worst max]]
puts $out [format "hold_wns_ps %.2f" [worst min]]
close $out
puts [exec cat $reports/recover_choice.rpt]
