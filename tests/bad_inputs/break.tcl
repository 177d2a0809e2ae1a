set edit $::env(BREAK_EDIT)
read_db $::env(BREAK_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc macros_by_x {} {
  set macros {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [[$inst getBBox] xMin] $inst]
    }
  }
  if {![llength $macros]} {
    error "no macros in the database"
  }
  return [lmap entry [lsort -integer -index 0 $macros] {lindex $entry 1}]
}

switch $edit {
  scan_cut {
    # a flop fed by another flop, so the cut falls inside a chain
    set victim ""
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm SI] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
          set victim $inst
        }
      }
      if {$victim ne ""} break
    }
    if {$victim eq ""} {
      error "no scan flop fed by another scan flop"
    }
    set si [$victim findITerm SI]
    set net [[$si getNet] getName]
    $si disconnect
    if {[$si getNet] ne "NULL"} {
      error "SI of [$victim getName] is still connected"
    }
    set detail "SI of [$victim getName] taken off $net"
  }

  macro_off_edge {
    set macro [lindex [macros_by_x] 0]
    set box [$macro getBBox]
    set status [$macro getPlacementStatus]
    $macro setPlacementStatus PLACED
    $macro setLocation [$box xMin] [expr {[$box yMin] + round(5.0 * $dbu)}]
    $macro setPlacementStatus $status
    if {[[$macro getBBox] yMin] == [$core yMin]} {
      error "[$macro getName] did not move"
    }
    set detail "[$macro getName] moved 5 um north of the south core edge"
  }

  die_grown {
    # the die 5 um wider to the east, as a slot the outline would not fit
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + round(5.0 * $dbu)}] [$die yMax]]
    set detail [format "die widened from %.3f to %.3f um" [expr {[$die dx] / double($dbu)}] \
      [expr {[[$block getDieArea] dx] / double($dbu)}]]
  }

  rows_cut {
    # the top 20 rows taken out, so the core is 5.4 um lower
    set top [$core yMax]
    set cut 0
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] >= $top - round(20 * 0.27 * $dbu)} {
        odb::dbRow_destroy $row
        incr cut
      }
    }
    if {!$cut} {
      error "no row taken out at the top of the core"
    }
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {$top - round(20 * 0.27 * $dbu)}]]
    set detail [format "%d rows taken out, core height %.2f to %.2f um" $cut [expr {[$core dy] / double($dbu)}] \
      [expr {[[$block getCoreArea] dy] / double($dbu)}]]
  }

  macro_rotated {
    set macro [lindex [macros_by_x] 0]
    set before [$macro getOrient]
    set status [$macro getPlacementStatus]
    $macro setPlacementStatus PLACED
    $macro setOrient [expr {$before eq "MY" ? "MX" : "R180"}]
    $macro setPlacementStatus $status
    if {[$macro getOrient] in {R0 MY}} {
      error "[$macro getName] is still [$macro getOrient]"
    }
    set detail "[$macro getName] turned from $before to [$macro getOrient]"
  }

  fence_stray {
    set region [$block findRegion accumulator_file]
    if {$region eq "NULL"} {
      error "no region accumulator_file"
    }
    set fence [lindex [$region getBoundaries] 0]
    set victim ""
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        if {[string match u_correlator/u_accumulator_file/entry* [$inst getName]]} {
          set victim $inst
          break
        }
      }
      if {$victim ne ""} break
    }
    if {$victim eq ""} {
      error "no accumulator file cell in the fence group"
    }
    set box [$victim getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set gap [expr {round(2.0 * $dbu)}]
    if {[$fence xMax] + $gap + $width <= [$core xMax]} {
      set x [expr {[$fence xMax] + $gap}]
    } else {
      set x [expr {[$fence xMin] - $gap - $width}]
    }
    $victim setLocation $x [$fence yMin]
    set box [$victim getBBox]
    if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax]} {
      error "[$victim getName] is still inside the fence"
    }
    set detail [format "%s moved to x %.3f um, outside the fence" [$victim getName] [expr {double($x) / $dbu}]]
  }

  slvt_swap {
    # every LVT cell with an SLVT twin is swapped until the share passes 30%
    set db [ord::get_db]
    set cells 0
    set slvt 0
    set candidates {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER CORE_ANTENNACELL}} continue
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      } elseif {[string match *_ASAP7_75t_L [$master getName]]} {
        lappend candidates $inst
      }
    }
    set swapped 0
    foreach inst $candidates {
      if {100.0 * $slvt / $cells > 30.0} break
      set twin [$db findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
      if {$twin eq "NULL" || ![$inst swapMaster $twin]} continue
      incr slvt
      incr swapped
    }
    set share [expr {100.0 * $slvt / $cells}]
    if {$share <= 30.0} {
      error [format "only %.1f%% SLVT after %d swaps" $share $swapped]
    }
    set detail [format "%d cells swapped to SLVT, %.1f%% of %d" $swapped $share $cells]
  }

  port_off_tree {
    # the register behind s_axis_re_tready, through any port buffers
    set net [[$block findBTerm s_axis_re_tready] getNet]
    set register ""
    for {set depth 0} {$depth < 8 && $net ne "NULL" && $register eq ""} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      if {[$driver findITerm CLK] ne "NULL"} {
        set register $driver
      } elseif {[$driver findITerm A] ne "NULL"} {
        set net [[$driver findITerm A] getNet]
      } else {
        break
      }
    }
    if {$register eq ""} {
      error "no register drives s_axis_re_tready"
    }
    set clock_pin [$register findITerm CLK]
    set root [[$block findBTerm clk] getNet]
    set before [[$clock_pin getNet] getName]
    $clock_pin disconnect
    $clock_pin connect $root
    if {[$clock_pin getNet] ne $root} {
      error "CLK of [$register getName] is not on [$root getName]"
    }
    set detail "CLK of [$register getName] moved from $before to the clk port net [$root getName]"
  }

  sync_upper {
    # the core reset synchronizer's first stage on the net of the first tree buffer
    set register [$block findInst {u_core_reset_sync/first_stage$_DFF_P_}]
    if {$register eq "NULL"} {
      error "no register u_core_reset_sync/first_stage\$_DFF_P_"
    }
    set upper ""
    foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set upper [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$upper eq ""} {
      error "the clk port drives no tree buffer"
    }
    set clock_pin [$register findITerm CLK]
    set before [[$clock_pin getNet] getName]
    $clock_pin disconnect
    $clock_pin connect $upper
    set detail "CLK of [$register getName] moved from $before to the first tree net [$upper getName]"
  }

  default {
    error "unknown edit $edit"
  }
}

write_db $::env(BREAK_OUTPUT)
puts "edited $edit: $detail"
