source [file join [file dirname [info script]] common.tcl]

# Routes only the nets that the CRC-fail ECO touched, in a scratch session from the
# edited DEF. Every other routed net is turned into special wiring of its own shapes
# first, since the detailed router otherwise moves neighbours to clear its own
# violations. Only the touched nets are taken from this session's DEF afterwards.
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

set held 0
set shapes 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set item [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      set box [$shape getBox]
      if {[$shape isVia]} {
        # a via's box is centred on its origin
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "irq_eco_route: $held nets held as special wiring, $shapes shapes"

# clock nets keep to the clock layers
read_sdc $::env(FLOW_SDC)
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $reports/irq_route_congestion.rpt -verbose
detailed_route -output_drc $reports/irq_route_drc.rpt -droute_end_iter 64 -verbose 1

# A held net that the router could not clear keeps a violation with a touched net.
# Such a net is released, its wires go, and the router takes it as well.
set released {}
for {set round 1} {$round <= 2} {incr round} {
  set input [open $reports/irq_route_drc.rpt]
  set report [read $input]
  close $input
  set found {}
  foreach line [split $report \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    set nets {}
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name]} {
        lappend nets $name
      }
    }
    set hit 0
    foreach name $nets {
      if {[dict exists $touched $name]} {
        set hit 1
      }
    }
    if {!$hit} continue
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![dict exists $touched $name] && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set found $name $net
      }
    }
  }
  if {![dict size $found]} break
  dict for {name net} $found {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    dict set touched $name 1
    lappend released $name
  }
  puts "irq_eco_route: round $round releases [dict size $found] held nets: [dict keys $found]"
  global_route -allow_congestion -congestion_report_file $reports/irq_route_congestion_$round.rpt -verbose
  detailed_route -output_drc $reports/irq_route_drc.rpt -droute_end_iter 64 -verbose 1
}
set out [open $run/irq_released.txt w]
foreach name $released {
  puts $out $name
}
close $out
set violations [regexp -all -line {^violation type} [exec cat $reports/irq_route_drc.rpt]]
puts "irq_eco_route: [llength $released] held nets released, $violations violations left"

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
