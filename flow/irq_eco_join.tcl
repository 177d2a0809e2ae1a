source [file join [file dirname [info script]] common.tcl]

# The routed wiring of the touched nets goes into the edited database, so every
# other part of it stays as the recovery wrote it. A database read back from the
# routed DEF timed differently (wire delays of many nets read as zero), so the DEF
# carries only the new wires.
read_db $run/irq_edit.odb
source [file join [file dirname [info script]] rvt.tcl]
flow_settings
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set encoder [odb::dbWireEncoder]
set joined {}
set area {}

proc wire_begin {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "irq_eco_join: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    error "irq_eco_join: net $name still has wires"
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    error "irq_eco_join: net $name has a non-default rule, which the wiring does not carry"
  }
  $::encoder begin [odb::dbWire_create $net]
  dict set ::joined $name $net
}

proc wire_path {layer} {
  set found [$::tech findLayer $layer]
  if {$found eq "NULL"} {
    error "irq_eco_join: no layer $layer"
  }
  $::encoder newPath $found ROUTED
}

proc wire_point {x y {extension ""}} {
  if {$extension eq ""} {
    $::encoder addPoint $x $y
  } else {
    $::encoder addPoint $x $y $extension
  }
  if {![llength $::area]} {
    set ::area [list $x $y $x $y]
  }
  lassign $::area x0 y0 x1 y1
  set ::area [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}

proc wire_via {name} {
  set via [$::tech findVia $name]
  if {$via ne "NULL"} {
    $::encoder addTechVia $via
    return
  }
  set via [$::block findVia $name]
  if {$via eq "NULL"} {
    error "irq_eco_join: no via $name"
  }
  $::encoder addVia $via
}

proc wire_rect {x0 y0 x1 y1} {
  $::encoder addRect $x0 $y0 $x1 $y1
}

proc wire_end {} {
  $::encoder end
}

# nets near the touched ones that the router moved lose their old wires first
set input [open $run/irq_moved.txt]
foreach name [split [string trim [read $input]] \n] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "irq_eco_join: moved net $name has no wires to replace"
  }
  odb::dbWire_destroy [$net getWire]
}
close $input

source $run/irq_wires.tcl
puts "irq_eco_join: wiring of [dict size $joined] nets joined"

# DRC over the routed area with every net as it stands
# The scratch route holds the other nets as special wiring, against which the router
# checks shorts but not every spacing rule (corner spacing on M3 and M4 was missed).
# A net that a violation joins to a routed one is kept as it is in the next round, so
# that the router sees it under every rule. Violations between other nets are counted
# only; the checker reports them on the release 1.3 wiring as well.
lassign $area x0 y0 x1 y1
set margin 2000
drt::check_drc -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  -output_file $reports/irq_join_drc.rpt
set input [open $reports/irq_join_drc.rpt]
set report [read $input]
close $input
set violations 0
set others 0
set released {}
foreach line [split $report \n] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  # names keep their backslashes, so the line is split as text and not as a list
  set nets {}
  foreach source [regexp -all -inline {\S+} $sources] {
    if {![regexp {^net:(.*)$} $source -> name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "irq_eco_join: the checker names net $name, which the database does not hold"
    }
    lappend nets [$net getName]
  }
  set hit 0
  foreach name $nets {
    if {[dict exists $joined $name]} {
      set hit 1
    }
  }
  if {!$hit} {
    incr others
    continue
  }
  incr violations
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![dict exists $joined $name] && [$net getSigType] ni {POWER GROUND}} {
      dict set released $name $net
    }
  }
}
set kept {}
if {[file exists $run/irq_keep.txt]} {
  set input [open $run/irq_keep.txt]
  set kept [split [string trim [read $input]] \n]
  close $input
}
set fresh [lmap name [dict keys $released] {expr {$name in $kept ? [continue] : $name}}]
puts "irq_eco_join: $violations violations of routed nets, [llength $fresh] more nets to keep in the next round,\
  $others violations between other nets in the same area"

# The checker also reports some corner spacing that the router leaves between two
# nets it routed itself, which the sign-off DRC judges; the rounds end once no
# further net is found in the way.
if {[llength $fresh]} {
  set out [open $run/irq_keep.txt a]
  foreach name $fresh {
    puts $out $name
  }
  close $out
  exit 3
}

check_placement
write_db $run/irq.odb
write_def $run/irq.def
write_verilog $run/irq.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $run/irq.spef
read_spef -corner slow $run/irq.spef
read_spef -corner fast $run/irq.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_stage irq
