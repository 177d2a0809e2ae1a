source [file join [file dirname [info script]] common.tcl]

load_design $run/detail.odb
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well before
# the registers, so their pins are detached here and hung on the register tree below.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend srams [list $pin [$pin getNet]]
  $pin disconnect
}

# clock tree
# Tree buffers are LVT only, so both corners see the same cell in every branch.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# branch nets of a tree, those that drive tree buffers and nothing else
proc tree_branches {root} {
  set branches {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set others 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        # dummy loads drive nothing
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        incr others
      }
    }
    if {!$others && $net ne $root} {
      lappend branches $net
    }
  }
  return $branches
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# SRAM clock pins onto the nearest branch of the register tree
# The tree builder splits a clock that has other sinks (here the clock gates) into a
# tree for those and one for the registers, named after the clock with _regs. Each SRAM
# gets a buffer of its own at the nearest tap of a branch, so the long wire to its pin
# loads that buffer and not the branch, whose registers would otherwise come late.
set dbu [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach sram $srams {
  lassign $sram pin root
  set registers [$block findNet [$root getName]_regs]
  if {$registers ne "NULL"} {
    set root $registers
  }
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance inf
  foreach branch [tree_branches $root] {
    foreach iterm [$branch getITerms] {
      lassign [[$iterm getInst] getLocation] tap_x tap_y
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$distance < $best_distance} {
        set best $branch
        set best_distance $distance
        set best_place [list $tap_x $tap_y]
      }
    }
  }
  set buffer [odb::dbInst_create $block $clock_buffer sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation {*}$best_place
  $buffer setPlacementStatus PLACED
  puts [format "sram clock %s from %s, %.1f um from the buffer" [[$pin getInst] getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
  incr index
}
global_connect

# constraints again, now against the built tree
# The port delays name a reference register only once ::clock_tree_built is set, and
# OpenSTA cannot replace such a delay, so the SDC is read exactly once more here.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# registers of a tree, reached through its buffers
proc tree_registers {root} {
  set registers {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        dict set registers [string map {\\ {}} [$inst getName]] 1
      }
    }
  }
  return $registers
}

# mean arrival at the slow corner of the registers on the register tree, less that of
# all registers of the clock, in ps
proc register_tree_offset {clock tree} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  set all {}
  set own {}
  dict for {pin corners} $latencies {
    set time [expr {[dict get $corners slow] * 1e12}]
    lappend all $time
    if {[dict exists $tree [string map {\\ {}} [get_full_name [$pin instance]]]]} {
      lappend own $time
    }
  }
  if {![llength $own]} {
    return 0.0
  }
  expr {[tcl::mathop::+ {*}$own] / [llength $own] - [tcl::mathop::+ {*}$all] / [llength $all]}
}

# register trees back to the mean
# The tree builder delays the register tree to match the clock gates' subtrees and can
# overshoot, which moves the ungated registers, port registers among them, off the mean.
# Its delay buffers are taken out one by one until the offset is below half of one
# buffer's delay (about 25 ps at the slow corner).
foreach clock {clk pclk} {
  set tree_net [$block findNet ${clock}_regs]
  if {$tree_net eq "NULL"} continue
  set tree [tree_registers $tree_net]
  set chain {}
  set driver [driver_of $tree_net]
  while {$driver ne "NULL"} {
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} break
    set driver [driver_of $input]
    if {$driver ne "NULL" && [string match delaybuf_* [$driver getName]]} {
      lappend chain [$driver getName]
    } else {
      break
    }
  }
  foreach name $chain {
    set offset [register_tree_offset $clock $tree]
    puts [format "%s register tree %.1f ps from the mean, %d delay buffers ahead of it" $clock $offset [llength $chain]]
    if {$offset < 12.0} break
    set buffer [$block findInst $name]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy $buffer
    foreach iterm $loads {
      $iterm connect $input
    }
    odb::dbNet_destroy $output
  }
  puts [format "%s register tree %.1f ps from the mean" $clock [register_tree_offset $clock $tree]]
}

estimate_parasitics -placement
report_clock_skew
report_stage cts_tree

# timing repair at both corners
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
join_fence
detailed_placement

# Legalizing the hold buffers moves their neighbours, so both are repaired once more.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
join_fence
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage cts
write_db $run/cts.odb
