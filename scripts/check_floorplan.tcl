read_db $::env(CHECK_DB)
# targets of the configuration's plan
source [expr {[info exists ::env(FLOW_PLAN)] ? $::env(FLOW_PLAN) : [file join [file dirname [info script]] .. flow plans release.tcl]}]
puts "floorplan plan $plan(name)"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {name passed detail} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc um {value} {
  expr {$value / double($::dbu)}
}

proc area {box} {
  expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}
}

set core [$block getCoreArea]
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [area $box]}]
  } else {
    set cell_area [expr {$cell_area + [area $box]}]
  }
}

# utilization and outline
set utilization [expr {100 * ($cell_area + $macro_area) / [area $core]}]
lassign $plan(utilization) target tolerance
check utilization [expr {abs($utilization - $target) <= $tolerance}] [format "%.2f%% of the core, %s +/- %s" $utilization $target $tolerance]
set aspect [expr {double([$core dx]) / [$core dy]}]
lassign $plan(aspect) target tolerance
check aspect [expr {abs($aspect - $target) <= $tolerance}] [format "%.3f, %s +/- %s" $aspect $target $tolerance]
if {[llength $plan(die_max)]} {
  set die [$block getDieArea]
  lassign $plan(die_max) max_width max_height
  check die [expr {[um [$die dx]] <= $max_width && [um [$die dy]] <= $max_height}] \
    [format "%.3f x %.3f um, at most %s x %s" [um [$die dx]] [um [$die dy]] $max_width $max_height]
}

# macros
set rotated {}
set outside {}
set loose {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getOrient] ni {R0 MY}} {
    lappend rotated "[$macro getName] [$macro getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend outside [$macro getName]
  }
  set flush 0
  foreach edge $plan(macro_edges) {
    switch $edge {
      south { set flush [expr {$flush || [$box yMin] == [$core yMin]}] }
      north { set flush [expr {$flush || [$box yMax] == [$core yMax]}] }
    }
  }
  if {!$flush} {
    lappend loose [$macro getName]
  }
}
check macro_count [expr {[llength $macros] == 6}] "[llength $macros] macros"
check macro_orientation [expr {![llength $rotated]}] [expr {[llength $rotated] ? $rotated : "all R0 or MY"}]
check macro_inside_core [expr {![llength $outside]}] [expr {[llength $outside] ? $outside : "all inside"}]
check macro_flush [expr {![llength $loose]}] [expr {[llength $loose] ? "off the $plan(macro_edges) edges: $loose" : "all on the $plan(macro_edges) core edges"}]
set by_x [lsort -integer -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
check macro_west_east [expr {[[[lindex $by_x 0] getBBox] xMin] == [$core xMin] && [[[lindex $by_x end] getBBox] xMax] == [$core xMax]}] \
  "outer macros on the west and east core edges"

# facing pairs
# Each MY macro has an R0 macro as its nearest east neighbour at the same height, so
# their pins face one channel.
set pairs 0
set unpaired {}
set channels {}
foreach macro $by_x {
  if {[$macro getOrient] ne "MY"} continue
  set east ""
  foreach other $by_x {
    if {[$other getOrient] ne "R0" || [[$other getBBox] yMin] != [[$macro getBBox] yMin] ||
        [[$other getBBox] xMin] <= [[$macro getBBox] xMin]} continue
    if {$east eq "" || [[$other getBBox] xMin] < [[$east getBBox] xMin]} {
      set east $other
    }
  }
  if {$east ne ""} {
    incr pairs
    lappend channels [list $macro $east]
  } else {
    lappend unpaired [$macro getName]
  }
}
check macro_pairs [expr {$pairs == 3 && ![llength $unpaired]}] "$pairs facing pairs"

# keep-outs
# No row and no cell centre may come within 2 um of a macro, and each channel mouth
# has a soft blockage. Centres serve for cells because the database may not be
# legalized yet.
set halo [expr {round(2.0 * $dbu)}]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo + 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      lappend intruders [$inst getName]
    }
  }
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMax] > $x0 && [$area xMin] < $x1 && [$area yMax] > $y0 && [$area yMin] < $y1} {
      lappend intruders "row [$row getName]"
    }
  }
}
check halo [expr {![llength $intruders]}] [expr {[llength $intruders] ? "[llength $intruders] within 2 um, first [lindex $intruders 0]" : "2 um clear around every macro"}]
set mouths 0
# A pair on the south edge opens north, one on the north edge opens south.
foreach pair $channels {
  lassign $pair west east
  set x0 [[$west getBBox] xMax]
  set x1 [[$east getBBox] xMin]
  set mouth [expr {[[$west getBBox] yMin] == [$core yMin] ? [[$west getBBox] yMax] : [[$west getBBox] yMin]}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] < $mouth && [$box yMax] > $mouth} {
      incr mouths
      break
    }
  }
}
check channel_mouths [expr {$mouths == [llength $channels] && $mouths > 0}] "$mouths of [llength $channels] channel mouths blocked"

# pins by prefix
set sides {
  s_axis_re_* west
  m_axis_llr_* east crc_* east
  apb_* north status_* north irq north clk north rst_n north pclk north presetn north
  scan_* south
}
proc side_of {bterm} {
  global core dbu
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return [list west [$box yMin] [[$box getTechLayer] getName]] }
  if {[$box xMax] >= [$die xMax]} { return [list east [$box yMin] [[$box getTechLayer] getName]] }
  if {[$box yMin] <= [$die yMin]} { return [list south [$box xMin] [[$box getTechLayer] getName]] }
  if {[$box yMax] >= [$die yMax]} { return [list north [$box xMin] [[$box getTechLayer] getName]] }
  return [list inside 0 [[$box getTechLayer] getName]]
}
set misplaced {}
set checked 0
set buses {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  lassign [side_of $bterm] side position layer
  set wanted_layer [expr {$expected in {west east} ? "M4" : "M5"}]
  if {$side ne $expected || $layer ne $wanted_layer} {
    lappend misplaced "$name on $side $layer"
  }
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus [list $bit $position]
  }
  incr checked
}
check pin_sides [expr {![llength $misplaced] && $checked > 0}] [expr {[llength $misplaced] ? "[llength $misplaced] wrong, first [lindex $misplaced 0]" : "$checked pins on their edges and layers"}]
set disordered {}
dict for {bus bits} $buses {
  set positions [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
  if {$positions ne [lsort -integer $positions]} {
    lappend disordered $bus
  }
}
check pin_bit_order [expr {![llength $disordered]}] [expr {[llength $disordered] ? "out of order: $disordered" : "[dict size $buses] buses in bit order"}]

# accumulator file fence
set region [$block findRegion accumulator_file]
if {$region eq "NULL"} {
  check fence 0 "no region accumulator_file"
} else {
  set fence [lindex [$region getBoundaries] 0]
  set members 0
  set stray {}
  set file_area 0.0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      set box [$inst getBBox]
      set file_area [expr {$file_area + [area $box]}]
      if {[$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] || [$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax]} {
        lappend stray [$inst getName]
      }
    }
  }
  check fence_type [expr {[$region getRegionType] eq "INCLUSIVE"}] [$region getRegionType]
  check fence_members [expr {$members > 0 && ![llength $stray]}] [expr {[llength $stray] ? "[llength $stray] of $members outside, first [lindex $stray 0]" : "$members cells inside"}]
  set density [expr {100 * $file_area / [area $fence]}]
  check fence_density [expr {$density <= 60.0 && [area $fence] >= 2790}] [format "%.1f%% of %.0f um2, at most 60%% of at least 2,790 um2" $density [area $fence]]
}

# scan chains
# Each chain is traced from scan_in to scan_out through SI pins, lockup latches and
# any repair buffers. A flop's domain is the clock port that its clock pin traces back to.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc next_element {net} {
  set pending [list $net]
  set seen {}
  while {[llength $pending] && [llength $seen] < 16} {
    set pending [lassign $pending net]
    lappend seen $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
        return [list element $inst]
      }
      if {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL" && $output ni $seen} {
          lappend pending $output
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
  }
  return [list end ""]
}

set lengths {}
set broken {}
set missing_lockups {}
set on_chains 0
for {set chain 0} {$chain < 12} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend broken "chain $chain has no scan_in net"
    lappend lengths 0
    continue
  }
  set net [$bterm getNet]
  set length 0
  set previous_clock ""
  set latch_clock ""
  while 1 {
    lassign [next_element $net] kind found
    if {$kind eq "port"} {
      if {$found ne "scan_out\[$chain\]"} {
        lappend broken "chain $chain ends at $found"
      }
      break
    }
    if {$kind eq "end" || $length > 100000} {
      lappend broken "chain $chain breaks after $length flops"
      break
    }
    set master [[$found getMaster] getName]
    if {[string match DLL* $master]} {
      set latch_clock [clock_root [$found findITerm CLK]]
      set net [[$found findITerm Q] getNet]
      continue
    }
    set clock [clock_root [$found findITerm CLK]]
    if {$previous_clock ne "" && $clock ne $previous_clock && $latch_clock ne $previous_clock} {
      lappend missing_lockups "chain $chain, $previous_clock to $clock before [$found getName]"
    }
    set previous_clock $clock
    set latch_clock ""
    incr length
    set net [[$found findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend broken "chain $chain stops at [$found getName]"
      break
    }
  }
  lappend lengths $length
  incr on_chains $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / 12}]
set worst [expr {$mean > 0 ? 100 * max([tcl::mathfunc::max {*}$lengths] - $mean, $mean - [tcl::mathfunc::min {*}$lengths]) / $mean : 100}]
check scan_chains [expr {![llength $broken]}] [expr {[llength $broken] ? [lindex $broken 0] : "12 chains from scan_in to scan_out"}]
check scan_coverage [expr {$on_chains == $scan_flops && $scan_flops > 0}] "$on_chains of $scan_flops scan flops on chains"
check scan_balance [expr {$worst <= 5.0}] [format "lengths %d to %d, mean %.1f, worst %.2f%% from it" \
  [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $mean $worst]
check scan_lockups [expr {![llength $missing_lockups]}] [expr {[llength $missing_lockups] ? [lindex $missing_lockups 0] : "a lockup latch of the launching clock at every domain change"}]

# routing layers
# Signal pins and wires stay on M1 to M7. Supply rails and straps stay off M3 and M4
# (the grid's via stacks leave only minimum-area patches there), and the supply pins
# are on M8 and M9.
set layer_of {}
set high_signals {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getWireShapeType] ne "DRCFILL"} {
          dict incr layer_of [[$wire getTechLayer] getName]
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    foreach shape [[$net getWire] getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
        lappend high_signals [$net getName]
      }
    }
  }
}
set supply_layers [lsort [dict keys $layer_of]]
check supply_layers [expr {[lsort $supply_layers] eq [lsort {M1 M2 M5 M6 M7 M8 M9}]}] "supply wires on $supply_layers"
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr supply_pins [[$box getTechLayer] getName]
    }
  }
}
check supply_pins [expr {[lsort [dict keys $supply_pins]] eq {M8 M9}}] "supply pins on [lsort [dict keys $supply_pins]]"
check signal_wires [expr {![llength $high_signals]}] [expr {[llength $high_signals] ? "above M7: [lindex $high_signals 0]" : "none above M7"}]
set settings [exec cat [file join [file dirname [info script]] .. flow common.tcl]]
check signal_layers [regexp {set_routing_layers -signal M\d-M7 -clock M\d-M7} $settings] "flow routes signals and clocks up to M7"

puts [expr {$failures ? "$failures checks failed" : "all checks passed"}]
exit [expr {$failures ? 1 : 0}]
