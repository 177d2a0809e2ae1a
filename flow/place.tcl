source [file join [file dirname [info script]] common.tcl]

load_design $run/scan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# global placement
global_placement -density 0.60 -timing_driven -routability_driven

# Scan chains are stitched by location and written as a scan DEF, following the
# document "Scan chain insertion flow: scan replacement, stitching, chain balancing
# and scan_def delivery", section 3 (stitching across clock domains), section 4
# (balancing and reordering) and section 6 (scan_def delivery).
set chains 12
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_full_name [get_property [sta::find_pin [$inst getName]/CLK] clocks]]
  if {$clocks ni {clk pclk}} {
    error "[$inst getName] is clocked by '$clocks', not by exactly one of clk and pclk"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $clocks]
}

# Each chain takes an upright strip of the core with its share of the flops, rising
# through the strip's west half and returning through its east half. Within a chain
# the pclk flops come first, so a chain changes domain at most once.
proc strip_order {members} {
  set members [lsort -integer -index 1 $members]
  set half [expr {[llength $members] / 2}]
  concat [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $members $half end]]
}

set total [llength $flops]
set flops [lsort -integer -index 1 $flops]
set orders {}
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains)}]
  set strip [strip_order [lrange $flops $first [expr {$first + $length - 1}]]]
  lappend orders [concat [lsearch -all -inline -index 3 $strip pclk] [lsearch -all -inline -index 3 $strip clk]]
  incr first $length
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# The scan outputs are tied low in the RTL. Their tie cells go once the chains end there.
set ties {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm scan_out\[$chain\]]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        dict set ties [[$iterm getInst] getName] [$iterm getInst]
      }
    }
    $bterm disconnect
  }
}

# stitch
# A DLLx1 lockup latch on pclk, transparent while pclk is low, holds the last pclk
# bit through the high phase, so the first clk flop samples it with half a period of hold.
set lockups {}
set segments {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [port_net scan_in\[$chain\]]
  set previous_clock ""
  set segment [list $chain [list PIN scan_in\[$chain\]] {}]
  foreach flop [lindex $orders $chain] {
    lassign $flop inst x y clock
    if {$previous_clock eq "pclk" && $clock eq "clk"} {
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup_$chain]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$last_pclk findITerm CLK] getNet]
      $latch setLocation [expr {($x + $last_x) / 2}] [expr {($y + $last_y) / 2}]
      $latch setPlacementStatus PLACED
      lappend lockups [$latch getName]
      lappend segments [list {*}$segment [list [$latch getName] D] pclk]
      set segment [list $chain [list [$latch getName] Q] {}]
      set previous [output_net $latch Q]
    }
    [$inst findITerm SI] connect $previous
    lset segment 2 end+1 [$inst getName]
    set previous [output_net $inst QN]
    set previous_clock $clock
    if {$clock eq "pclk"} {
      set last_pclk $inst
      set last_x $x
      set last_y $y
    }
  }
  [$block findBTerm scan_out\[$chain\]] connect $previous
  lappend segments [list {*}$segment [list PIN scan_out\[$chain\]] $previous_clock]
}
dict for {name inst} $ties {
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
global_connect

# legal placement, so that the database can be checked against halos, fence and taps
join_fence
detailed_placement
check_placement

# scan DEF
# Each segment between a scan port and a lockup latch is FLOATING, so placement may
# reorder it. A PARTITION per clock, with each segment's length as MAXBITS, lets
# cells move only between segments of one domain and keeps the chains balanced.
set out [open $run/$::env(DESIGN_NAME).scandef w]
puts $out "VERSION 5.8 ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DESIGN $::env(DESIGN_NAME) ;"
puts $out ""
puts $out "SCANCHAINS [llength $segments] ;"
foreach segment $segments {
  lassign $segment chain start members stop clock
  puts $out "- chain_${chain}_$clock"
  puts $out "  + PARTITION $clock MAXBITS [llength $members]"
  puts $out "  + START [lindex $start 0] [lindex $start 1]"
  puts $out "  + FLOATING"
  foreach member $members {
    puts $out "    $member ( IN SI ) ( OUT QN )"
  }
  puts $out "  + STOP [lindex $stop 0] [lindex $stop 1] ;"
}
puts $out "END SCANCHAINS"
puts $out ""
puts $out "END DESIGN"
close $out

# chain report
set lengths [lmap order $orders {llength $order}]
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / $chains}]
set out [open $reports/scan_chains.rpt w]
puts $out "chain  flops  pclk  lockups  deviation_pct"
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [lindex $lengths $chain]
  puts $out [format "%5d  %5d  %4d  %7d  %13.2f" $chain $length \
    [llength [lsearch -all -index 3 [lindex $orders $chain] pclk]] \
    [llength [lsearch -all $lockups scan_lockup_$chain]] [expr {100 * ($length - $mean) / $mean}]]
}
puts $out [format "mean %.1f, lockup latches %d" $mean [llength $lockups]]
close $out
puts [exec cat $reports/scan_chains.rpt]

write_db $run/place.odb
