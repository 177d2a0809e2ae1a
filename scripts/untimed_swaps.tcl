source [file join [file dirname [info script]] .. flow common.tcl]

# swapped cells of the leakage recovery that lie on no timed path in one mode, by the
# net class they serve: the scan enable tree, the scan stitch, the scan outputs, logic
# that tie cells hold constant (an input of the cell or of a cell it drives), cells whose
# output drives nothing, or other
set mode $::env(MODE)
read_db $run/recover.odb
source [file join [file dirname [info script]] .. flow rvt.tcl]
flow_settings
read_spef -corner slow $run/recover.spef
read_spef -corner fast $run/recover.spef
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints ssbs_$mode.sdc]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set sta_cells {}
foreach cell [sta::network_leaf_instances] {
  dict set sta_cells [[sta::sta_to_db_inst $cell] getName] $cell
}

# the pins that a cell's output reaches through buffers and inverters
proc endpoints {inst} {
  set found {}
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend found port:[$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend pending [[$load getFirstOutput] getNet]
      } else {
        lappend found $master/[[$iterm getMTerm] getName]
      }
    }
  }
  return $found
}

# a net held constant: driven by a tie cell, or by logic whose inputs are all held
set constants {}
proc constant_net {net {depth 0}} {
  set name [$net getName]
  if {[dict exists $::constants $name]} {
    return [dict get $::constants $name]
  }
  set held 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && $depth < 12} {
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      set held 1
    } elseif {![regexp {^(SDF|DFF|DLL|DHL|ICG)} $master] && ![[$driver getMaster] isBlock]} {
      set inputs [lmap term [$driver getITerms] {expr {[$term isInputSignal] && [$term getNet] ne "NULL" ? [$term getNet] : [continue]}}]
      set held [expr {[llength $inputs] > 0}]
      foreach input $inputs {
        if {![constant_net $input [expr {$depth + 1}]]} {
          set held 0
          break
        }
      }
    }
  }
  dict set ::constants $name $held
  return $held
}

# an input of the cell is held constant
proc tie_fed {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [constant_net [$iterm getNet]]} {
      return 1
    }
  }
  return 0
}

# the cell, or a cell that it drives through buffers, has an input held constant
proc tie_masked {inst} {
  if {[tie_fed $inst]} {
    return 1
  }
  set pending [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
        lappend pending [[$load getFirstOutput] getNet]
      } elseif {[tie_fed $load]} {
        return 1
      }
    }
  }
  return 0
}

proc net_class {inst} {
  set ends [endpoints $inst]
  if {![llength $ends]} {
    return unloaded
  }
  set classes {}
  foreach end $ends {
    if {[string match port:scan_out* $end]} {
      dict set classes scan_output 1
    } elseif {[regexp {^SDFH.*/SE$|^ICG.*/SE$} $end]} {
      dict set classes scan_enable 1
    } elseif {[regexp {^SDFH.*/SI$|^DLL.*/D$} $end]} {
      dict set classes scan_stitch 1
    } else {
      dict set classes other 1
    }
  }
  if {[dict exists $classes other]} {
    return [expr {[tie_masked $inst] ? "tie_fed" : "other"}]
  }
  foreach class {scan_output scan_stitch scan_enable} {
    if {[dict exists $classes $class]} {
      return $class
    }
  }
}

set input [open $run/recover_swaps.txt]
set counts {scan_enable 0 scan_stitch 0 scan_output 0 tie_fed 0 unloaded 0 other 0}
set others {}
set swapped 0
while {[gets $input line] >= 0} {
  set name [lindex $line 0]
  if {![dict exists $sta_cells $name]} {
    error "untimed_swaps: no cell $name"
  }
  incr swapped
  set timed 0
  foreach pin [get_pins -of_objects [dict get $sta_cells $name]] {
    if {[sta::is_clock $pin]} continue
    if {[get_property $pin slack_max] ne "INF"} {
      set timed 1
      break
    }
  }
  if {$timed} continue
  set inst [$block findInst $name]
  set class [net_class $inst]
  dict incr counts $class
  if {$class eq "other"} {
    lappend others "$name [[$inst getMaster] getName] [lrange [lsort -unique [endpoints $inst]] 0 5]"
  }
}
close $input

set out [open $reports/untimed_swaps_$mode.rpt w]
set untimed [tcl::mathop::+ {*}[dict values $counts]]
puts $out "mode $mode, swapped cells $swapped, on no timed path $untimed"
dict for {class count} $counts {
  puts $out [format "  %-12s %6d" $class $count]
}
foreach line $others {
  puts $out "  other: $line"
}
close $out
puts [exec cat $reports/untimed_swaps_$mode.rpt]
