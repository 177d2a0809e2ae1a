set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN_NAME)
set views $::env(VIEW_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$design.lef has no macro $design"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
if {[$master getType] ne "BLOCK" || $width <= 0 || $height <= 0} {
  error "$design is [$master getType], $width by $height um"
}
puts [format "macro %s: class %s, %.3f by %.3f um" $design [$master getType] $width $height]

# netlist ports, one per bit
set input [open $views/$design.v]
set ports {}
while {[gets $input line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction range high low name]} {
    if {$range eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $input
if {![dict size $ports]} {
  error "no port declarations in $design.v"
}

# pins
set problems {}
set layers {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [[$box getTechLayer] getName]
    }
  }
  set shapes [lsort -unique $shapes]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name $shapes
    if {$shapes ne {M8 M9}} {
      lappend problems "supply $name on {$shapes}"
    }
    continue
  }
  if {![llength $shapes] || [llength [lsearch -all -inline -not -regexp $shapes {^M[45]$}]]} {
    lappend problems "$name on {$shapes}"
  }
  foreach layer $shapes {
    dict incr layers $layer
  }
  if {![dict exists $ports $name]} {
    lappend problems "$name not in $design.v"
  } else {
    set direction [string tolower [$mterm getIoType]]
    if {$direction ne [dict get $ports $name]} {
      lappend problems "$name $direction, netlist [dict get $ports $name]"
    }
    dict unset ports $name
  }
}
if {[dict size $ports]} {
  lappend problems "no pin for [lrange [dict keys $ports] 0 9]"
}
if {[lsort [dict keys $supplies]] ne {VDD VSS}} {
  lappend problems "supply pins {[dict keys $supplies]}"
}

# obstructions
set obstructed {}
foreach box [$master getObstructions] {
  lappend obstructed [[$box getTechLayer] getName]
}
set obstructed [lsort -unique $obstructed]
if {$obstructed ne {M1 M2 M3 M4 M5 M6 M7}} {
  lappend problems "obstructions on {$obstructed}"
}

if {[llength $problems]} {
  error "$design.lef: [lrange $problems 0 9]"
}
puts "signal pins: [join [lmap {layer count} $layers {string cat "$count on $layer"}] {, }]"
puts "supply pins: [join [lmap {name shapes} $supplies {string cat "$name on [join $shapes { and }]"}] {, }]"
puts "obstructions: [join $obstructed { }]"
puts "read back passed"
