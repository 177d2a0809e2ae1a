source [file join [file dirname [info script]] common.tcl]

# The routed wiring of the touched nets goes into the edited database, so every
# other part of it stays as the recovery wrote it. A database read back from DEF
# timed differently, so the DEF serves only to carry the new wires.
read_db $run/irq_edit.odb
source [file join [file dirname [info script]] rvt.tcl]
flow_settings
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set encoder [odb::dbWireEncoder]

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
  incr ::joined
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

set joined 0
source $run/irq_wires.tcl
puts "irq_eco_join: wiring of $joined nets joined"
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
