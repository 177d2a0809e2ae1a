source [file join [file dirname [info script]] common.tcl]

read_verilog $run/synth.v
link_design $::env(DESIGN_NAME)

# outline, macro places, fence and pins of the configuration's plan
source [expr {[info exists ::env(FLOW_PLAN)] ? $::env(FLOW_PLAN) : [file join [file dirname [info script]] plans release.tcl]}]
puts "floorplan plan $plan(name)"

# Synthesis keeps every module's ports, so an output that no parent reads is still
# driven, often by a tie cell through a port buffer. Those cells go here.
if {$plan(dead_logic)} {
  eliminate_dead_logic
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054
set halo 2.0

proc area_um2 {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# cell area as placed after the scan swap
# Every DFFHQN outside the synchronizers becomes the SDFH of the same drive and Vt.
set synchronizers [module_paths $run/synth.v ssbs*_synchronizer*]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    continue
  }
  set name [$master getName]
  set scan_master ""
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $name -> drive library]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_$library]
    foreach path $synchronizers {
      if {[string first $path/ [$inst getName]] == 0} {
        set scan_master ""
      }
    }
  }
  if {$scan_master ne ""} {
    set master $scan_master
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
}

set core_width $plan(core_width)
set core_height $plan(core_height)

# plan coordinates scaled to the outline
proc plan_x {x} {
  global core_width plan
  expr {$x * $core_width / $plan(plan_width)}
}
proc plan_y {y} {
  global core_height plan
  expr {$y * $core_height / $plan(plan_height)}
}
proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}
proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}
}

proc build_core {} {
  global block dbu halo site_width row_height core_width core_height margin

  # A margin of 8 rows (2.16 um, 45 M4 pitches) keeps the core edge on both the
  # row grid and the M4 tracks, so the macros sit flush with the core and their
  # pins on track.
  set margin [expr {8 * $row_height}]
  set left $margin
  set bottom $margin
  set right [expr {$margin + $core_width}]
  set top [expr {$margin + $core_height}]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$right + $margin}] [expr {$top + $margin}]] \
    -core_area [list $left $bottom $right $top]
  source $::platform/openRoad/make_tracks.tcl

  # macros at the plan's places
  set rams [macros_of fakeram_256x128]
  set banks [macros_of fakeram_256x64]
  set width [expr {[[[lindex $rams 0] getMaster] getWidth] / double($dbu)}]
  foreach place [plan_macro_places $rams $banks $left $bottom $right $top $width] {
    lassign $place inst x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  }

  tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo
}

proc tap_area {} {
  global block
  set area 0.0
  foreach inst [$block getInsts] {
    if {[is_physical $inst]} {
      set area [expr {$area + [area_um2 [$inst getMaster]]}]
    }
  }
  return $area
}

build_core
set taps [tap_area]
set core_area [expr {$core_width * $core_height}]
set sizing [format "core %.3f x %.3f um, scan cells %.1f, taps %.1f, macros %.1f um2, utilization %.2f%%" \
  $core_width $core_height $cell_area $taps $macro_area \
  [expr {100 * ($cell_area + $taps + $macro_area) / $core_area}]]
puts $sizing

# soft blockages at the mouths of the macro channels
# The placer then leaves the pin side of each channel open for its routes, while
# repair can still put buffers there.
proc channel_mouth {west east} {
  global dbu halo block
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set x0 [expr {[$west_box xMax] / double($dbu) + $halo}]
  set x1 [expr {[$east_box xMin] / double($dbu) - $halo}]
  if {[$west_box yMin] == [[$block getCoreArea] yMin]} {
    # a pair on the south edge opens north
    set top [expr {[$west_box yMax] / double($dbu)}]
    create_blockage -region [list $x0 [expr {$top - 4}] $x1 [expr {$top + $halo + 2}]] -soft
  } else {
    # a pair on the north edge opens south
    set bottom [expr {[$west_box yMin] / double($dbu)}]
    create_blockage -region [list $x0 [expr {$bottom - $halo - 2}] $x1 [expr {$bottom + 4}]] -soft
  }
}
set macros_by_x [lsort -integer -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
# A facing pair is an MY macro and the nearest R0 macro east of it at the same height.
proc facing_partner {west macros} {
  set partner ""
  foreach east $macros {
    if {[$east getOrient] ne "R0" || [[$east getBBox] yMin] != [[$west getBBox] yMin] ||
        [[$east getBBox] xMin] <= [[$west getBBox] xMin]} continue
    if {$partner eq "" || [[$east getBBox] xMin] < [[$partner getBBox] xMin]} {
      set partner $east
    }
  }
  return $partner
}
foreach west $macros_by_x {
  if {[$west getOrient] ne "MY"} continue
  set east [facing_partner $west $macros_by_x]
  if {$east ne ""} {
    channel_mouth $west $east
  }
}

# accumulator file fence
# Inclusive, so that repair and clock buffers of its nets may stand inside. It has
# the plan's place and shape, and at least 2,790 um2, grown where the file's cells
# would fill more than 58% of it.
set file_cells [get_cells u_correlator/u_accumulator_file/*]
set file_area 0.0
foreach cell $file_cells {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive library]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_$library]
  }
  set file_area [expr {$file_area + [area_um2 $master]}]
}
set fence_area [expr {max(2790.0, $file_area / 0.58)}]
lassign $plan(fence_shape) shape_width shape_height
lassign $plan(fence_centre) centre_x centre_y
set fence_width [snap [expr {sqrt($fence_area * $shape_width / $shape_height)}] $site_width]
set fence_height [snap [expr {$fence_area / $fence_width}] $row_height]
set fence_x [expr {$margin + [snap [expr {[plan_x $centre_x] - $fence_width / 2}] $site_width]}]
set fence_y [expr {$margin + [snap [expr {[plan_y $centre_y] - $fence_height / 2}] $row_height]}]
set region [odb::dbRegion_create $block accumulator_file]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value [list $fence_x $fence_y [expr {$fence_x + $fence_width}] [expr {$fence_y + $fence_height}]] {
  expr {round($value * $dbu)}
}]
set group [odb::dbGroup_create $region accumulator_file]
foreach cell $file_cells {
  $group addInst [sta::sta_to_db_inst $cell]
}
set fencing [format "accumulator file %.1f um2 of cells in a fence of %.1f um2, %.1f%%" $file_area \
  [expr {$fence_width * $fence_height}] [expr {100 * $file_area / ($fence_width * $fence_height)}]]
puts $fencing

# pins by interface, in bit order
# West and east pins are on M4, north and south pins on M5, centred on tracks.
proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    lappend found {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  return $found
}

proc place_side {side names from to} {
  global margin core_width core_height
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  set count [llength $names]
  set step [expr {($to - $from) / max(1, $count)}]
  set index 0
  foreach name $names {
    set along [expr {$margin + $from + ($index + 0.5) * $step}]
    set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
    switch $side {
      west  { place_pin -pin_name $name -layer M4 -location [list 0 $along] -pin_size {0.192 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $die_width $along] -pin_size {0.192 0.024} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $along 0] -pin_size {0.024 0.192} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $along $die_height] -pin_size {0.024 0.192} -force_to_die_boundary }
    }
    incr index
  }
}

foreach {side patterns from to} $plan(pins) {
  if {$side in {west east}} {
    place_side $side [ports_matching $patterns] [plan_y $from] [plan_y $to]
  } else {
    place_side $side [ports_matching $patterns] [plan_x $from] [plan_x $to]
  }
}
lassign $plan(scan_between) scan_west scan_east
set scan_from [expr {[[[lindex $macros_by_x $scan_west] getBBox] xMax] / double($dbu) - $margin + $halo + 1}]
set scan_to [expr {[[[lindex $macros_by_x $scan_east] getBBox] xMin] / double($dbu) - $margin - $halo - 1}]
place_side south [ports_matching {scan_en scan_in* scan_out*}] $scan_from $scan_to

# settings and constraints need rows and tracks
flow_settings
read_sdc $::env(FLOW_SDC)
report_stage floorplan
set out [open $reports/floorplan.rpt a]
puts $out $sizing
puts $out $fencing
close $out
write_db $run/floorplan.odb
