source [file join [file dirname [info script]] common.tcl]

# Routes the nets that the CRC-fail ECO touched, in a scratch session from the edited
# DEF. Other routed nets are turned into special wiring of their own shapes first, so
# that the detailed router cannot move them, except those that an earlier round found
# in the way. Only the touched nets, and the kept nets whose wiring the router changed,
# are taken from this session's DEF.
source [file join [file dirname [info script]] rvt.tcl]
read_def $run/irq_edit.def
flow_settings
set block [ord::get_db_block]

set input [open $run/irq_touched.txt]
set touched {}
foreach name [split [string trim [read $input]] \n] {
  dict set touched $name 1
}
close $input

# nets that an earlier round found in the way of a touched one
set keep {}
if {[file exists $run/irq_keep.txt]} {
  set input [open $run/irq_keep.txt]
  foreach name [split [string trim [read $input]] \n] {
    dict set keep $name 1
  }
  close $input
}

set held 0
set near 0
set shapes 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set item [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {[dict exists $keep [$net getName]]} {
    incr near
    continue
  }
  set found {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend found [list via $via [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } else {
        lappend found [list rect [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  # a via's box is centred on its origin
  set special [odb::dbSWire_create $net ROUTED]
  foreach item_shape $found {
    if {[lindex $item_shape 0] eq "via"} {
      lassign $item_shape - via x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      lassign $item_shape - layer x0 y0 x1 y1
      odb::dbSBox_create $special $layer $x0 $y0 $x1 $y1 NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "irq_eco_route: $near routed nets in the way of touched ones kept as they are"
puts "irq_eco_route: $held nets held as special wiring, $shapes shapes"

# clock nets keep to the clock layers
read_sdc $::env(FLOW_SDC)
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $reports/irq_route_congestion.rpt -verbose
detailed_route -output_drc $reports/irq_route_drc.rpt -droute_end_iter 64 -verbose 1

set violations [regexp -all -line {^violation type} [exec cat $reports/irq_route_drc.rpt]]

set unrouted {}
dict for {name -} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "irq_eco_route: [llength $unrouted] touched nets have no wires: [lrange $unrouted 0 9]"
}
if {$violations} {
  error "irq_eco_route: $violations routing violations are left, see $reports/irq_route_drc.rpt"
}
write_def $run/irq_route.def
set out [open $run/irq_near.txt w]
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
    puts $out [$net getName]
  }
}
close $out
