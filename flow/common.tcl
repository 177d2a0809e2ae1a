set platform $::env(PLATFORM_DIR)
set run $::env(RUN_DIR)
set reports $run/reports
file mkdir $reports
set_thread_count $::env(NUM_CORES)

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeram_256x128 fakeram_256x64}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# corners
# The SRAM Liberty is a typical view, so both corners read the same file.
define_corners slow fast
foreach {corner view} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${view}_nldm_2*.lib*]] {
      read_liberty -corner $corner $file
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

proc load_design {database} {
  read_db $database
  read_sdc $::env(FLOW_SDC)
  flow_settings
}

proc flow_settings {} {
  global platform

  # cells the flow may not pick
  # DFFHQx4 has no scan twin, and negative-edge flops never replace positive-edge ones.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFL* SDFL*}

  # parasitics estimate
  # Clock wires are estimated on M5, which is what the tree uses.
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# instance paths of every module whose name matches pattern, from the synthesized netlist
proc module_paths {netlist pattern} {
  set file [open $netlist]
  set children {}
  set types {}
  set module ""
  while {[gets $file line] >= 0} {
    if {[regexp {^module\s+\\?(\S+)\s*\(} $line -> module]} {
      lappend types $module
    } elseif {[regexp {^\s+\\?(\S+)\s+\\?(\S+)\s+\($} $line -> type name]} {
      dict lappend children $module [list $type $name]
    }
  }
  close $file

  set found {}
  set pending [list [list $::env(DESIGN_NAME) ""]]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    lassign $current module path
    if {![dict exists $children $module]} continue
    foreach child [dict get $children $module] {
      lassign $child type name
      if {$type ni $types} continue
      set name [string map {[ \\[ ] \\]} $name]
      set child_path [expr {$path eq "" ? $name : "$path/$name"}]
      if {[string match $pattern $type]} {
        lappend found $child_path
      }
      lappend pending [list $type $child_path]
    }
  }
  return $found
}

# Buffers that repair adds inside the accumulator file join its fence group, so the
# legalizer keeps them in the fence with the cells that they drive. Each one is first
# moved to the nearest point of the fence, because the legalizer otherwise pulls
# the whole group about to make room for cells that arrive from outside.
proc join_fence {} {
  set block [ord::get_db_block]
  set region [$block findRegion accumulator_file]
  set group [lindex [$region getGroups] 0]
  set fence [lindex [$region getBoundaries] 0]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![string match u_correlator/u_accumulator_file/* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [expr {min(max([$box xMin], [$fence xMin]), [$fence xMax] - $width)}]
    set y [expr {min(max([$box yMin], [$fence yMin]), [$fence yMax] - $height)}]
    $inst setLocation $x $y
    $group addInst $inst
  }
}

proc is_physical {inst} {
  expr {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP CORE_SPACER CORE_ANTENNACELL}}
}

proc report_stage {stage} {
  global reports
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set cells 0
  set slvt 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set fill_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      set fill_area [expr {$fill_area + $area}]
    } elseif {[is_physical $inst]} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }

  set out [open $reports/$stage.rpt w]
  puts $out "stage                 $stage"
  puts $out [format "core area um2         %.1f" $core_area]
  puts $out [format "cell area um2         %.1f" $cell_area]
  puts $out [format "tap area um2          %.1f" $tap_area]
  puts $out [format "macro area um2        %.1f" $macro_area]
  puts $out [format "fill area um2         %.1f" $fill_area]
  # fill is left out of the utilization
  puts $out [format "utilization pct       %.2f" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  puts $out "cells                 $cells"
  puts $out [format "slvt pct              %.1f" [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
  puts $out [format "setup wns ps slow     %.1f" [sta::worst_slack -max -corner slow]]
  puts $out [format "setup tns ps slow     %.1f" [sta::total_negative_slack -max -corner slow]]
  puts $out [format "hold wns ps fast      %.1f" [sta::worst_slack -min -corner fast]]
  puts $out [format "hold tns ps fast      %.1f" [sta::total_negative_slack -min -corner fast]]
  close $out
  puts [exec cat $reports/$stage.rpt]
}

# branch class of every clock sink, by a walk from each clock port through the tree:
# {pin_name {port class}}, with class ungated, gated (behind a clock gate) or sram
proc clock_sink_classes {ports} {
  set block [ord::get_db_block]
  set classes {}
  foreach port $ports {
    set pending [list [list [[$block findBTerm $port] getNet] ungated]]
    while {[llength $pending]} {
      set pending [lassign $pending item]
      lassign $item net class
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output ""
        if {[[$inst getMaster] isBlock]} {
          dict set classes [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] [list $port sram]
          continue
        } elseif {[string match ICG* $master]} {
          set output [$inst findITerm GCLK]
          set class gated
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
          set output [$inst getFirstOutput]
        } else {
          dict set classes [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] [list $port $class]
          continue
        }
        if {[$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $class]
        }
      }
    }
  }
  return $classes
}

# rise arrival of a clock pin at one corner, in ps
# The slack query brings the arrivals up to date first.
proc clock_pin_arrival {name corner} {
  sta::worst_slack_cmd max
  set pin [get_pins $name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $found {
    if {[dict exists $corners $corner]} {
      return [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  return ""
}
