source [file join [file dirname [info script]] common.tcl]

read_db $run/route.odb
flow_settings
source [file join [file dirname [info script]] rvt.tcl]
set block [ord::get_db_block]
set ::clock_tree_built 1
source [expr {[info exists ::env(FLOW_PLAN)] ? $::env(FLOW_PLAN) : [file join [file dirname [info script]] plans release.tcl]}]

# parasitics of the routed design, as the route stage extracted them
# The interface budgets refer to the register nearest the mean clock arrival when the
# SDC is read. Read ahead of the SPEF, that register is chosen on ideal wires, and in
# the compact build it lay 11.7 ps ahead of the extracted mean, which hid a 2 ps setup
# miss at m_axis_llr_tready from the repair. The compact plan reads the SPEF first, as
# sign-off does; release 1.3 keeps its order.
if {$plan(spef_before_sdc)} {
  read_spef -corner slow $run/route.spef
  read_spef -corner fast $run/route.spef
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  read_spef -corner slow $run/route.spef
  read_spef -corner fast $run/route.spef
}
report_stage eco_before

# Repairs here only swap a cell for its twin of the other threshold voltage. The
# twins share footprint and pins, so every wire stays valid and nothing is routed
# again. A repair that adds or moves cells needs detailed_route, which takes no area,
# walks the whole block, and stopped on a pin without an access point (DRT-1231) on
# a net that no repair had touched.
# The swaps are only chosen here. The repair's parasitics updates route the nets of
# tried cells again globally, which takes their wires, so eco_apply.tcl makes the
# chosen swaps on a fresh copy of the routed database.
# The global router is started only because a swap notifies it.
global_route -start_incremental
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# setup: SLVT in for LVT on the failing paths, with 3 ps to spare
# eco_apply.tcl carries only the threshold-voltage swaps over to the routed database.
# In the compact build the repair met its last picoseconds by swapping commutative
# pins and, in its last gasp, by sizing a cell up, which were then lost, so there it
# makes threshold-voltage swaps alone (ECO_VT_SWAPS_ONLY).
set vt_only [expr {[info exists ::env(ECO_VT_SWAPS_ONLY)] && $::env(ECO_VT_SWAPS_ONLY)}]
set other_moves [expr {$vt_only ? {-skip_pin_swap -skip_last_gasp} : {}}]
repair_timing -setup -sequence vt_swap -setup_margin 3 -match_cell_footprint {*}$other_moves

# hold: LVT back in for SLVT on the failing paths, kept only where setup stays met
proc twin {master flavour} {
  set name [$master getName]
  switch $flavour {
    L {set other [regsub {_SL$} $name _L]}
    SL {set other [regsub {_L$} $name _SL]}
    R {set other [regsub {_L$} $name _R]}
  }
  if {$other eq $name} {
    return NULL
  }
  [ord::get_db] findMaster $other
}

# worst slack at the data and output pins of a cell
proc cell_slack {inst {side min}} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[sta::is_clock $pin]} continue
    set slack [get_property $pin slack_$side]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc hold_slack {inst} {
  cell_slack $inst min
}

# A hold swap may not make setup at SS worse where it already misses, so one setup
# path that the repair left short does not block every hold swap.
proc setup_worse {before} {
  set after [sta::worst_slack -max -corner slow]
  expr {$after < 0 && $after < $before}
}

# setup: capturing registers to SLVT
# repair_timing swaps no register, so in the compact build an endpoint still below the
# margin takes its register's SLVT twin, with its shorter setup time, where hold at FF
# stays met.
if {$vt_only} {
  # The paths are read before any swap, since a swap frees them.
  set flops {}
  foreach end [find_timing_paths -path_delay max -corner slow -slack_max 3e-12 -group_path_count 1000 \
      -endpoint_path_count 1] {
    set flop [sta::sta_to_db_inst [[$end pin] instance]]
    if {$flop ne "NULL" && [$flop findITerm CLK] ne "NULL"} {
      lappend flops $flop
    }
  }
  set registers 0
  foreach flop [lsort -unique $flops] {
    set master [$flop getMaster]
    set faster [twin $master SL]
    if {$faster eq "NULL"} continue
    set before [hold_slack $flop]
    $flop swapMaster $faster
    set after [hold_slack $flop]
    if {$after < 0 && $after < $before} {
      $flop swapMaster $master
    } else {
      incr registers
    }
  }
  puts "eco: $registers capturing registers to SLVT for setup"
}

set hold_margin 3.0
set swapped 0
set tried {}
for {set pass 0} {$pass < 500} {incr pass} {
  set ends [find_timing_paths -path_delay min -corner fast -slack_max [expr {$hold_margin * 1e-12}] \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} break
  set swap ""
  foreach pin [[[lindex $ends 0] path] pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [dict exists $tried [$inst getName]]} continue
    if {[get_property $pin direction] ne "output"} continue
    set slower [twin [$inst getMaster] L]
    if {$slower ne "NULL"} {
      set swap $inst
      break
    }
  }
  # With no SLVT cell on the path, its LVT cells try their RVT twins, the launching
  # register among them. A scan input wired straight from the register before it has
  # no other cell, and after detailed routing its capture clock can come late by more
  # than the route stage's hold margin.
  if {$swap eq ""} {
    set before [[lindex $ends 0] slack]
    set end_pin [get_full_name [[lindex $ends 0] pin]]
    foreach pin [[[lindex $ends 0] path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [dict exists $tried [$inst getName]]} continue
      if {[get_property $pin direction] ne "output"} continue
      set slower [twin [$inst getMaster] R]
      if {$slower ne "NULL"} {
        set swap $inst
        break
      }
    }
    if {$swap ne ""} {
      dict set tried [$swap getName] 1
      set master [$swap getMaster]
      set setup_before [sta::worst_slack -max -corner slow]
      $swap swapMaster [twin $master R]
      set hold_after [[lindex [find_timing_paths -path_delay min -corner fast -to [get_pins $end_pin]] 0] slack]
      if {[setup_worse $setup_before] || [cell_slack $swap max] < 0 || $hold_after <= $before} {
        $swap swapMaster $master
      } else {
        incr swapped
        puts "eco: [$swap getName] to RVT for hold"
      }
      continue
    }
  }

  # With no SLVT or LVT cell left to slow, the capturing flop tries its twin, which
  # has another hold time and clock pin load.
  if {$swap eq ""} {
    set endpoint [get_full_name [[lindex $ends 0] pin]]
    set flop [sta::sta_to_db_inst [[[lindex $ends 0] pin] instance]]
    set before [[lindex $ends 0] slack]
    set master [$flop getMaster]
    set other [twin $master [expr {[string match *_SL [$master getName]] ? "L" : "SL"}]]
    if {$other ne "NULL" && ![dict exists $tried [$flop getName]]} {
      dict set tried [$flop getName] 1
      set setup_before [sta::worst_slack -max -corner slow]
      $flop swapMaster $other
      if {[setup_worse $setup_before] || [sta::worst_slack -min -corner fast] <= $before} {
        $flop swapMaster $master
      } else {
        incr swapped
      }
      continue
    }

    # Last, the leaf buffer that clocks the capturing flop goes to SLVT, which clocks
    # its flops a few ps earlier at FF.
    set leaf [[[[$flop findITerm CLK] getNet] getFirstOutput] getInst]
    set master [$leaf getMaster]
    set faster [twin $master SL]
    if {$faster ne "NULL" && ![dict exists $tried [$leaf getName]]} {
      dict set tried [$leaf getName] 1
      set setup_before [sta::worst_slack -max -corner slow]
      $leaf swapMaster $faster
      if {[setup_worse $setup_before] || [sta::worst_slack -min -corner fast] <= $before} {
        $leaf swapMaster $master
      } else {
        incr swapped
        puts "eco: clock leaf [$leaf getName] to SLVT for hold"
      }
      continue
    }
    puts [format "eco: hold at %s not repaired, %.2f ps" $endpoint [expr {$before * 1e12}]]
    report_checks -path_delay min -corner fast -through [get_pins $endpoint] -fields {fanout cap slew}
    break
  }
  dict set tried [$swap getName] 1
  set master [$swap getMaster]
  set setup_before [sta::worst_slack -max -corner slow]
  $swap swapMaster [twin $master L]
  if {[setup_worse $setup_before]} {
    $swap swapMaster $master
  } else {
    incr swapped
  }
}
puts "eco: $swapped cells swapped for hold"

# chosen swaps, as instance and new master
set swaps [open $run/eco_swaps.txt w]
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $masters [$inst getName]] ne $master} {
    puts $swaps [list [$inst getName] $master]
    incr count
  }
}
close $swaps
puts "eco: $count swaps chosen"
