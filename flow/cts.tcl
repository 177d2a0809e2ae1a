source [file join [file dirname [info script]] common.tcl]

load_design $run/detail.odb
set block [ord::get_db_block]
source [expr {[info exists ::env(FLOW_PLAN)] ? $::env(FLOW_PLAN) : [file join [file dirname [info script]] plans release.tcl]}]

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

# tree buffers inside the accumulator file's fence join its group
# The legalizer keeps cells of no group out of the fence, so the file's own subtree,
# which the builder places inside, would be pushed to the fence edge and arrive up to
# 50 ps late. This runs again after the edits below, whose buffers can land there too.
proc fence_clock_buffers {} {
  set block [ord::get_db_block]
  set region [$block findRegion accumulator_file]
  set fence [lindex [$region getBoundaries] 0]
  set group [lindex [$region getGroups] 0]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst getFirstOutput] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    lassign [$inst getLocation] x y
    if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
      $group addInst $inst
    }
  }
}
fence_clock_buffers

# constraints again, now against the built tree
# The port delays name a reference register only once ::clock_tree_built is set, and
# OpenSTA cannot replace such a delay, so the SDC is read exactly once more here.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set dbu [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc is_tree_cell {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc odb_name {inst} {
  string map {\\ {}} [$inst getName]
}

# branch entries of a clock: the clock input of every clock gate, and the inputs of
# the register tree's buffers two levels below its root
proc branch_entries {port} {
  global block
  set entries {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend entries $iterm
      } elseif {[is_tree_cell $inst]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output eq "NULL"} continue
        if {[$output getName] eq "${port}_regs"} {
          lappend entries {*}[register_tree_entries $iterm $output]
        } else {
          lappend pending $output
        }
      }
    }
  }
  return $entries
}

# The register tree reaches registers all over the block, so its far branches come
# late. It is split two buffer levels below its root, and each part is a branch.
proc register_tree_entries {root_entry root_net} {
  set nets [list $root_net]
  for {set level 0} {$level < 2} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
        set inst [$iterm getInst]
        if {[is_tree_cell $inst] && [[$inst getFirstOutput] getNet] ne "NULL"} {
          lappend next [[$inst getFirstOutput] getNet]
        }
      }
    }
    if {![llength $next]} {
      return [list $root_entry]
    }
    set nets $next
  }
  set entries {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
      if {[is_tree_cell [$iterm getInst]] && [[[$iterm getInst] getFirstOutput] getNet] ne "NULL"} {
        lappend entries $iterm
      }
    }
  }
  return $entries
}

proc branch_registers {entry} {
  set registers {}
  set output [[$entry getInst] getFirstOutput]
  if {[string match ICG* [[[$entry getInst] getMaster] getName]]} {
    set output [[$entry getInst] findITerm GCLK]
  }
  set pending [list [$output getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        set next [[$inst getFirstOutput] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } elseif {![[$inst getMaster] isBlock]} {
        lappend registers [odb_name $inst]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $registers
}

# lockup latches open on the falling edge and are left out
proc mean_arrival {pins} {
  set times {}
  foreach pin $pins {
    set time [clock_pin_arrival $pin slow]
    if {$time ne ""} {
      lappend times $time
    }
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# nets above an entry, nearest first, as {net arrival_ps}
proc nets_above {entry} {
  set found {}
  set net [$entry getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} break
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    set arrival [clock_pin_arrival [odb_name [$input getInst]]/A slow]
    lappend found [list $net $arrival]
  }
  return $found
}

# buffers left without loads by a move
proc remove_unloaded {net} {
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
        incr loads
      }
    }
    set driver [driver_of $net]
    if {$loads || $driver eq "NULL" || ![is_tree_cell [$driver getInst]]} return
    set inst [$driver getInst]
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

set step 25.0
set added 0
proc add_delay {entry count} {
  global block clock_buffer added
  lassign [[$entry getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$entry getNet]
    set buffer [odb::dbInst_create $block $clock_buffer branch_delay_$added]
    set output [odb::dbNet_create $block branch_delay_net_$added]
    $output setSigType CLOCK
    $entry disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $entry connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
}

# SRAM clock pins ahead of the registers
# Each SRAM gets a buffer of its own on the tree net whose arrival puts its clock pin
# about 80 ps ahead of the registers at SS. The input setup slack of the SRAMs (about
# 290 ps at SS with the pins on the leaves) pays for it, and the read path gains as
# much, so the address, data and enable pins need no hold buffers for the SRAM's 50 ps
# hold time. The buffer and its wire are taken as 30 ps.
set sram_lead 80.0

# SRAMs take their clock from ungated nets only
set clock_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
    set inst [$iterm getInst]
    if {![is_tree_cell $inst]} continue
    set output [[$inst getFirstOutput] getNet]
    if {$output eq "NULL"} continue
    lappend clock_nets [list $output [clock_pin_arrival [odb_name $inst]/Y slow]]
    lappend pending $output
  }
}
set registers {}
foreach entry [branch_entries clk] {
  lappend registers {*}[branch_registers $entry]
}
set register_mean [mean_arrival $registers]
set index 0
foreach sram $srams {
  lassign $sram pin root
  lassign [$pin getAvgXY] found x y
  set target [expr {$register_mean - $sram_lead - 30.0}]
  set best ""
  set best_cost inf
  foreach item $clock_nets {
    lassign $item net arrival
    if {$arrival eq ""} continue
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] tap_x tap_y
      set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
      set cost [expr {abs($arrival - $target) + 0.2 * $distance}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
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
  incr index
}
global_connect
estimate_parasitics -placement

# The chosen net only comes near the lead, so each SRAM buffer's input is then moved up
# the tree or given delay like a branch above, until it lands within half a step.
for {set round 1} {$round <= 3} {incr round} {
  set moved 0
  foreach sram $srams {
    set pin [lindex $sram 0]
    set name [odb_name [$pin getInst]]/clk
    set arrival [clock_pin_arrival $name slow]
    set error [expr {$arrival - ($register_mean - $sram_lead)}]
    puts [format "sram round %d: %s at %.1f ps, %.1f ps ahead of the register mean %.1f" $round $name \
      $arrival [expr {$register_mean - $arrival}] $register_mean]
    if {abs($error) <= $step / 2} continue
    set driver [driver_of [$pin getNet]]
    set entry [[$driver getInst] findITerm A]
    if {$error < 0} {
      add_delay $entry [expr {int(round(-$error / $step))}]
      incr moved
      continue
    }
    set here [clock_pin_arrival [odb_name [$entry getInst]]/A slow]
    set best ""
    set best_error $error
    foreach above [nets_above $entry] {
      lassign $above net above_arrival
      set shifted [expr {$error + $above_arrival - $here}]
      if {abs($shifted) < abs($best_error)} {
        set best $net
        set best_error $shifted
      }
    }
    if {$best ne ""} {
      set old [$entry getNet]
      $entry disconnect
      $entry connect $best
      remove_unloaded $old
      incr moved
    }
  }
  if {!$moved} break
  estimate_parasitics -placement
}

# branches to a common insertion delay
# The tree builder balances the clock gates' subtrees against each other and the
# register tree by delay buffers ahead of each, and misses by up to 80 ps, because a
# subtree's own depth is known only after it is built. Each branch is moved here to
# the target, the register-weighted mean, either by taking its entry to a net higher
# up the tree or by buffers of about 25 ps at its entry, whichever lands nearer.
foreach clock {clk pclk} {
  set entries [branch_entries $clock]
  for {set round 1} {$round <= 4} {incr round} {
    set means {}
    set total 0.0
    set count 0
    foreach entry $entries {
      set registers [branch_registers $entry]
      if {![llength $registers]} continue
      set mean [mean_arrival $registers]
      lappend means [list $entry $mean]
      set total [expr {$total + $mean * [llength $registers]}]
      incr count [llength $registers]
    }
    set target [expr {$total / $count}]
    set moved 0
    foreach item $means {
      lassign $item entry mean
      set error [expr {$mean - $target}]
      puts [format "%s round %d: %-55s %6.1f ps, %+6.1f from the target %.1f" $clock $round \
        [odb_name [$entry getInst]] $mean $error $target]
      if {abs($error) <= $step / 2} continue
      if {$error < 0} {
        add_delay $entry [expr {int(round(-$error / $step))}]
        incr moved
        continue
      }
      set here [clock_pin_arrival [odb_name [$entry getInst]]/[[$entry getMTerm] getName] slow]
      set best ""
      set best_error $error
      foreach above [nets_above $entry] {
        lassign $above net arrival
        set shifted [expr {$error + $arrival - $here}]
        if {abs($shifted) < abs($best_error)} {
          set best $net
          set best_error $shifted
        }
      }
      if {$best ne ""} {
        set old [$entry getNet]
        $entry disconnect
        $entry connect $best
        remove_unloaded $old
        incr moved
      }
    }
    if {!$moved} break
    estimate_parasitics -placement
  }
}

# early leaves of the register trees
# Inside one part of a register tree the leaves near its root come up to 90 ps ahead
# of the far ones. Each leaf buffer that drives registers only and is more than half
# a step ahead of the clock's register mean gets delay at its input.
set upper_leaves 0
foreach clock {clk pclk} {
  set upper {}
  set registers {}
  foreach entry [branch_entries $clock] {
    lappend registers {*}[branch_registers $entry]
  }
  set target [mean_arrival $registers]
  set leaves {}
  set root [$block findNet ${clock}_regs]
  if {$root ne "NULL"} {
    set pending [list [driver_of $root]]
    while {[llength $pending]} {
      set pending [lassign $pending output]
      set net [$output getNet]
      set registers {}
      set register_iterms {}
      set branches 0
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
        set inst [$iterm getInst]
        if {[is_tree_cell $inst]} {
          if {[[$inst getFirstOutput] getNet] ne "NULL"} {
            lappend pending [$inst getFirstOutput]
            incr branches
          }
        } elseif {![[$inst getMaster] isBlock]} {
          lappend registers [odb_name $inst]/[[$iterm getMTerm] getName]
          lappend register_iterms $iterm
        }
      }
      if {$branches && [llength $registers] && $plan(upper_registers)} {
        lappend upper [list $net $register_iterms]
      }
      if {$branches || ![llength $registers] || ![is_tree_cell [$output getInst]]} continue
      set error [expr {[mean_arrival $registers] - $target}]
      if {$error < -$step / 2} {
        lappend leaves [list [[$output getInst] findITerm A] [expr {int(round(-$error / $step))}]]
      }
    }
  }
  foreach leaf $leaves {
    lassign $leaf entry count
    puts [format "%s leaf %s: %d delay buffers" $clock [odb_name [$entry getInst]] $count]
    add_delay $entry $count
  }

  # registers on upper branches
  # The builder can hang a register on a net that also drives tree buffers, high up the
  # tree and well ahead of the mean (in release 1.3 the core reset synchronizer's first
  # stage, 83 ps ahead, which set the skew). Where the plan asks for it, the registers
  # of such a net that come more than half a step early move to a leaf buffer of their
  # own on that net, which counts as one step, with delay buffers ahead of it for the rest.
  foreach item $upper {
    lassign $item net iterms
    set early {}
    foreach iterm $iterms {
      set arrival [clock_pin_arrival [odb_name [$iterm getInst]]/[[$iterm getMTerm] getName] slow]
      if {$arrival ne "" && $arrival - $target < -$step / 2} {
        lappend early [list $iterm $arrival]
      }
    }
    if {![llength $early]} continue
    set mean [expr {[tcl::mathop::+ {*}[lmap item $early {lindex $item 1}]] / [llength $early]}]
    set count [expr {int(round(($target - $mean) / $step))}]
    set buffer [odb::dbInst_create $block $clock_buffer upper_leaf_$upper_leaves]
    set output [odb::dbNet_create $block upper_leaf_net_$upper_leaves]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set xs {}
    set ys {}
    foreach item $early {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $output
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
    puts [format "%s upper branch %s: %d registers %.1f ps ahead of the mean %.1f, a leaf buffer and %d delay buffers" \
      $clock [$net getName] [llength $early] [expr {$target - $mean}] $target [expr {max(0, $count - 1)}]]
    if {$count > 1} {
      add_delay [$buffer findITerm A] [expr {$count - 1}]
    }
    incr upper_leaves
  }
  estimate_parasitics -placement
}

foreach sram $srams {
  set name [odb_name [[lindex $sram 0] getInst]]/clk
  puts [format "sram clock %s at %.1f ps after balancing" $name [clock_pin_arrival $name slow]]
}
fence_clock_buffers

estimate_parasitics -placement
report_clock_skew
report_stage cts_tree

# timing repair at both corners
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
join_fence
detailed_placement

# Legalizing the hold buffers moves their neighbours, so both are repaired once more.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
join_fence
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage cts
write_db $run/cts.odb
