source [file join [file dirname [info script]] common.tcl]

# The CRC-fail interrupt of release 1.4 is added to the routed release 1.3 database.
# Every net and cell that the new logic joins is found from the cones of the bits
# that already exist, and each new cell goes into fill next to its counterpart.
set base $::env(BASE_DIR)
read_db $base/recover.odb
source [file join [file dirname [info script]] rvt.tcl]
flow_settings
set block [ord::get_db_block]
set db [ord::get_db]

# registers of the resynthesized RTL
set registers {
  status   {u_apb_registers/irq_status\[4\]$_SDFF_PP0_}
  enable   {u_apb_registers/irq_enable\[4\]$_SDFFE_PP0P_}
  event    {u_search_control/event_crc_fail$_SDFF_PP0_}
  record   {u_search_control/record_data\[105\]$_DFFE_PP_}
}
set reference [open $::env(ECO_NETLIST)]
set netlist [read $reference]
close $reference
dict for {role name} $registers {
  regsub {^.*/} [string map {\\ {}} $name] {} local
  if {[string first "\\$local " $netlist] < 0} {
    error "irq_eco: the resynthesized netlist has no register $local"
  }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "irq_eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "irq_eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net {quiet 0}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  if {$quiet} {
    return ""
  }
  error "irq_eco: net [$net getName] has no driving cell"
}

proc expect {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "irq_eco: [$inst getName] is [[$inst getMaster] getName], not $pattern"
  }
}

# the source net behind any buffers, to name a signal whatever repair added to it
proc source_net {net} {
  while {1} {
    set cell [driver $net 1]
    if {$cell eq "" || ![string match BUF* [[$cell getMaster] getName]]} {
      return $net
    }
    set net [pin_net $cell A]
  }
}

# the pin of a two-input role whose net is, or is not, the given one
proc other_pin {inst pins net} {
  set found {}
  foreach pin $pins {
    if {[pin_net $inst $pin] ne $net} {
      lappend found $pin
    }
  }
  if {[llength $found] != 1} {
    error "irq_eco: [$inst getName] has [llength $found] pins of $pins off [$net getName]"
  }
  return [lindex $found 0]
}

# new cells and the nets they touch
set touched {}
set added {}
set anchors {}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc add_cell {name master anchor} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "irq_eco: cannot add $name as $master"
  }
  lappend ::added $cell
  dict set ::anchors $name $anchor
  return $cell
}

proc join_net {cell pin net} {
  [$cell findITerm $pin] connect $net
  touch $net
}

proc new_net {cell pin} {
  set net [odb::dbNet_create [ord::get_db_block] "[$cell getName]_$pin"]
  [$cell findITerm $pin] connect $net
  touch $net
  return $net
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# new cells take RVT unless the guard check asks for another flavour
set flavour [expr {[info exists ::env(ECO_FLAVOUR)] ? $::env(ECO_FLAVOUR) : "R"}]
proc master {base} {
  return ${base}_ASAP7_75t_$::flavour
}

# a new register beside its neighbour, on the neighbour's clock net and scan enable,
# and stitched into the scan chain right after the neighbour
# The next scan input may sit behind buffers that repair put on the neighbour's output,
# and is a flop's SI, a lockup latch's D or a scan output.
proc scan_successor {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI" || [string match DLL* $master] && $pin eq "D"} {
        return [list $net $cell $pin]
      }
      if {[string match BUF* $master]} {
        lappend pending [pin_net $cell Y]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list $net $bterm port]
      }
    }
  }
  return ""
}

proc add_register {name neighbour} {
  set flop [add_cell $name [master [regsub {_ASAP7.*$} [[$neighbour getMaster] getName] {}]] $neighbour]
  join_net $flop CLK [pin_net $neighbour CLK]
  join_net $flop SE [pin_net $neighbour SE]
  set successor [scan_successor [pin_net $neighbour QN]]
  if {$successor eq ""} {
    error "irq_eco: [$neighbour getName] feeds no scan input"
  }
  lassign $successor chain next pin
  set output [new_net $flop QN]
  if {$pin eq "port"} {
    lappend ::stitches [list [$neighbour getName] $name [$next getName]]
    $next disconnect
    touch $chain
    $next connect $output
  } else {
    lappend ::stitches [list [$neighbour getName] $name [$next getName]]
    move_pin $next $pin $output
  }
  join_net $flop SI $chain
  return $flop
}
set stitches {}

# clk side: the fail event, set like the pass event and loaded into the record
set pass_flop [find_inst {u_search_control/events\[2\]$_SDFF_PP0_}]
set pass_and [driver [pin_net $pass_flop D]]
expect $pass_and AND2*
foreach pin {A B} {
  if {[string match OAI21* [[[driver [pin_net $pass_and $pin]] getMaster] getName]]} {
    set pass_oai [driver [pin_net $pass_and $pin]]
    set core_run [pin_net $pass_and [expr {$pin eq "A" ? "B" : "A"}]]
  }
}
expect $pass_oai OAI21*
set record_load [pin_net $pass_oai [other_pin $pass_oai {A1 A2} [pin_net $pass_flop QN]]]

# the pass event's B input is NAND(pass, recorded); the fail is NAND(!pass, recorded)
set pass_nand [driver [source_net [pin_net $pass_oai B]]]
expect $pass_nand NAND2*
set fail_nand ""
foreach pin {A B} {
  set input [source_net [pin_net $pass_nand $pin]]
  foreach iterm [$input getITerms] {
    set cell [$iterm getInst]
    if {![string match INV* [[$cell getMaster] getName]] || [$iterm isOutputSignal]} continue
    foreach load [[pin_net $cell Y] getITerms] {
      set gate [$load getInst]
      if {[string match NAND2* [[$gate getMaster] getName]] && ![$load isOutputSignal]} {
        set other [source_net [pin_net $gate [expr {[[$load getMTerm] getName] eq "A" ? "B" : "A"}]]]
        if {$other eq [source_net [pin_net $pass_nand [expr {$pin eq "A" ? "B" : "A"}]]]} {
          set fail_nand $gate
        }
      }
    }
  }
}
if {$fail_nand eq ""} {
  error "irq_eco: no NAND of the recorded verdict and the inverted pass flag"
}
set not_fail [pin_net $fail_nand Y]

set event_flop [add_register [dict get $registers event] $pass_flop]
set event_oai [add_cell u_search_control/crc_fail_event_hold [master OAI21x1] $pass_oai]
join_net $event_oai A1 [pin_net $event_flop QN]
join_net $event_oai A2 $record_load
join_net $event_oai B $not_fail
set event_and [add_cell u_search_control/crc_fail_event_reset [master AND2x2] $pass_and]
join_net $event_and A $core_run
join_net $event_and B [new_net $event_oai Y]
join_net $event_flop D [new_net $event_and Y]

# record bit, a hold mux like that of the error event bit
set error_record [find_inst {u_search_control/record_data\[3\]$_DFFE_PP_}]
set error_oa [driver [pin_net $error_record D]]
expect $error_oa OA21*
set error_out [driver [pin_net $error_oa A1]]
if {![string match INV* [[$error_out getMaster] getName]]} {
  set error_out [driver [pin_net $error_oa A2]]
  set load_mux [pin_net $error_oa A1]
} else {
  set load_mux [pin_net $error_oa A2]
}
expect $error_out INV*
set error_nand [driver [pin_net $error_oa B]]
expect $error_nand NAND2*
set load_nand [pin_net $error_nand [other_pin $error_nand {A B} [pin_net [find_inst {u_search_control/events\[3\]$_SDFF_PP0_} ] QN]]]

set record_flop [add_register [dict get $registers record] $error_record]
set record_inv [add_cell u_search_control/crc_fail_record_out [master INVx1] $error_out]
join_net $record_inv A [pin_net $record_flop QN]
set record_bit [new_net $record_inv Y]
set record_nand [add_cell u_search_control/crc_fail_record_load [master NAND2x1] $error_nand]
join_net $record_nand A [pin_net $event_flop QN]
join_net $record_nand B $load_nand
set record_oa [add_cell u_search_control/crc_fail_record_hold [master OA21x2] $error_oa]
join_net $record_oa A1 $record_bit
join_net $record_oa A2 $load_mux
join_net $record_oa B [new_net $record_nand Y]
join_net $record_flop D [new_net $record_oa Y]

# pclk side: IRQ_STATUS bit 4 beside bit 3
# bit 3 is !reset & (event | (keep & q)), with keep = !data[3] | !clear_write
set status3 [find_inst {u_apb_registers/irq_status\[3\]$_SDFF_PP0_}]
set status2 [find_inst {u_apb_registers/irq_status\[2\]$_SDFF_PP0_}]
proc status_cone {flop} {
  set and [driver [pin_net $flop D]]
  expect $and AND2*
  foreach pin {A B} {
    set cell [driver [pin_net $and $pin]]
    if {[string match AO21* [[$cell getMaster] getName]]} {
      set ao $cell
      set reset [pin_net $and [expr {$pin eq "A" ? "B" : "A"}]]
    }
  }
  expect $ao AO21*
  set oa [driver [pin_net $ao B]]
  expect $oa OA21*
  list $and $ao $oa $reset
}
lassign [status_cone $status3] status_and status_ao status_oa apb_run
lassign [status_cone $status2] - status2_ao status2_oa -
set record_apply ""
set keep ""
foreach pin {A1 A2} {
  foreach other {A1 A2} {
    if {[source_net [pin_net $status_ao $pin]] eq [source_net [pin_net $status2_ao $other]]} {
      set record_apply [pin_net $status_ao $pin]
    }
    if {[source_net [pin_net $status_oa $pin]] eq [source_net [pin_net $status2_oa $other]]} {
      set keep [pin_net $status_oa $pin]
    }
  }
}
if {$record_apply eq "" || $keep eq ""} {
  error "irq_eco: IRQ_STATUS bits 2 and 3 share no record strobe or write decode"
}
set status_q [driver [pin_net $status_oa B]]
expect $status_q INV*

set data4 [find_inst {u_apb_registers/access_data\[4\]$_DFF_P_}]
set data4_low [pin_net $data4 QN]

set status_flop [add_register [dict get $registers status] $status3]
set status_inv [add_cell u_apb_registers/crc_fail_status_q [master INVx1] $status_q]
join_net $status_inv A [pin_net $status_flop QN]
set status_bit [new_net $status_inv Y]
set status_oa4 [add_cell u_apb_registers/crc_fail_status_keep [master OA21x2] $status_oa]
join_net $status_oa4 A1 $data4_low
join_net $status_oa4 A2 $keep
join_net $status_oa4 B $status_bit
set status_ao4 [add_cell u_apb_registers/crc_fail_status_event [master AO21x1] $status_ao]
join_net $status_ao4 A1 $record_bit
join_net $status_ao4 A2 $record_apply
join_net $status_ao4 B [new_net $status_oa4 Y]
set status_and4 [add_cell u_apb_registers/crc_fail_status_reset [master AND2x2] $status_and]
join_net $status_and4 A $apb_run
join_net $status_and4 B [new_net $status_ao4 Y]
join_net $status_flop D [new_net $status_and4 Y]

# IRQ_ENABLE bit 4 beside bit 3
# bit 3 is OA211(data[3], !select, NAND(qn, !select), !reset)
set enable3 [find_inst {u_apb_registers/irq_enable\[3\]$_SDFFE_PP0P_}]
set enable_oa [driver [pin_net $enable3 D]]
expect $enable_oa OA211*
set enable_nand [driver [pin_net $enable_oa B]]
expect $enable_nand NAND2*
set enable_select [pin_net $enable_nand [other_pin $enable_nand {A B} [pin_net $enable3 QN]]]
if {[source_net [pin_net $enable_oa A2]] ne [source_net $enable_select]} {
  error "irq_eco: IRQ_ENABLE bit 3 holds on another select than it writes"
}
set cfg_run [pin_net $enable_oa C]

# data[4] as asserted: an inverter of the register's output, or a new one
set data4_high ""
set pending [list $data4_low]
while {[llength $pending] && $data4_high eq ""} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set cell [$iterm getInst]
    set name [[$cell getMaster] getName]
    if {[string match INV* $name]} {
      set data4_high [pin_net $cell Y]
      break
    } elseif {[string match BUF* $name]} {
      lappend pending [pin_net $cell Y]
    }
  }
}

set enable_flop [add_register [dict get $registers enable] $enable3]
if {$data4_high eq ""} {
  set data_inv [add_cell u_apb_registers/crc_fail_enable_data [master INVx1] $enable_oa]
  join_net $data_inv A $data4_low
  set data4_high [new_net $data_inv Y]
}
set enable_nand4 [add_cell u_apb_registers/crc_fail_enable_hold [master NAND2x1] $enable_nand]
join_net $enable_nand4 A [pin_net $enable_flop QN]
join_net $enable_nand4 B $enable_select
set enable_oa4 [add_cell u_apb_registers/crc_fail_enable_next [master OA211x2] $enable_oa]
join_net $enable_oa4 A1 $data4_high
join_net $enable_oa4 A2 [pin_net $enable_oa A2]
join_net $enable_oa4 B [new_net $enable_nand4 Y]
join_net $enable_oa4 C $cfg_run
join_net $enable_flop D [new_net $enable_oa4 Y]

# irq: one more enabled bit into the OR ahead of the reset gate
set irq [find_inst {u_apb_registers/irq$_SDFF_PP0_}]
set irq_oa [driver [pin_net $irq D]]
expect $irq_oa OA21*
expect [driver [pin_net $irq_oa A1]] OAI22*
set irq_nor [add_cell u_apb_registers/crc_fail_irq_both [master NOR2x1] $irq_oa]
join_net $irq_nor A [pin_net $status_flop QN]
join_net $irq_nor B [pin_net $enable_flop QN]
set irq_or [add_cell u_apb_registers/crc_fail_irq_any [master OR2x2] $irq_oa]
join_net $irq_or A [pin_net $irq_oa A1]
join_net $irq_or B [new_net $irq_nor Y]
move_pin $irq_oa A1 [new_net $irq_or Y]

# read data bit 4
# The pair select is the decode that the IRQ_STATUS write keep and the IRQ_ENABLE
# write select share, true for every known address but 0x00C and 0x00D. Bit 0 of the
# word address picks between the two.
proc inputs_behind {net} {
  set cell [driver [source_net $net]]
  set found {}
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found [source_net [$iterm getNet]]
    }
  }
  return $found
}
set pair_off ""
foreach net [inputs_behind $keep] {
  set cell [driver $net 1]
  if {$cell eq "" || [string match SDFH* [[$cell getMaster] getName]]} continue
  if {$net in [inputs_behind $enable_select]} {
    set pair_off $net
  }
}
if {$pair_off eq ""} {
  error "irq_eco: the IRQ_STATUS and IRQ_ENABLE write decodes share no address term"
}
set address0 [find_inst {u_apb_registers/access_address\[0\]$_DFF_P_}]
set odd_low [pin_net $address0 QN]
set odd_high ""
set pending [list $odd_low]
while {[llength $pending] && $odd_high eq ""} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set cell [$iterm getInst]
    set name [[$cell getMaster] getName]
    if {[string match INV* $name]} {
      set odd_high [pin_net $cell Y]
      break
    } elseif {[string match BUF* $name]} {
      lappend pending [pin_net $cell Y]
    }
  }
}
if {$odd_high eq ""} {
  error "irq_eco: no inverter of access_address\[0\]"
}

set read_gate [driver [source_net [[$block findBTerm {apb_prdata[4]}] getNet]]]
expect $read_gate OA21*
set read_or5 ""
foreach pin {A1 A2} {
  if {[string match OR5* [[[driver [pin_net $read_gate $pin]] getMaster] getName]]} {
    set read_or5 $pin
  }
}
if {$read_or5 eq ""} {
  error "irq_eco: apb_prdata\[4\] has no OR of the register words ahead of its gate"
}
set read_mux [add_cell u_apb_registers/crc_fail_read_word [master AO22x1] $read_gate]
join_net $read_mux A1 $odd_low
join_net $read_mux A2 [pin_net $status_flop QN]
join_net $read_mux B1 $odd_high
join_net $read_mux B2 [pin_net $enable_flop QN]
set read_nor [add_cell u_apb_registers/crc_fail_read_select [master NOR2x1] $read_gate]
join_net $read_nor A $pair_off
join_net $read_nor B [new_net $read_mux Y]
set read_or [add_cell u_apb_registers/crc_fail_read_any [master OR2x2] $read_gate]
join_net $read_or A [pin_net $read_gate $read_or5]
join_net $read_or B [new_net $read_nor Y]
move_pin $read_gate $read_or5 [new_net $read_or Y]

# supplies
global_connect
foreach cell $added {
  foreach supply {VDD VSS} {
    if {[[$cell findITerm $supply] getNet] eq "NULL"} {
      error "irq_eco: [$cell getName]/$supply is not connected"
    }
  }
}

# placement
# Each new cell takes the free span nearest its counterpart in which only fill
# lies. The fill there goes and every other cell keeps its place.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {20 * $dbu}]
foreach cell $added {
  set box [[dict get $anchors [$cell getName]] getBBox]
  if {![info exists xlo]} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xlo ylo xhi yhi
  }
  set xlo [expr {min($xlo, [$box xMin] - $reach)}]
  set ylo [expr {min($ylo, [$box yMin] - $reach)}]
  set xhi [expr {max($xhi, [$box xMax] + $reach)}]
  set yhi [expr {max($yhi, [$box yMax] + $reach)}]
}

set blocked {}
set fill {}
foreach inst [$block getInsts] {
  if {$inst in $added} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set box [odb::Rect [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
  if {[$box xMax] <= $xlo || [$box xMin] >= $xhi || [$box yMax] <= $ylo || [$box yMin] >= $yhi} continue
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# wires of other nets on M1 and M2 and their vias
# A new cell must not sit on another net's M1 shapes or M1 vias, nor under its M2
# where the cell has M2 of its own, since either would short. A new cell whose pins lie
# under M2 wires can lose every access to them, because those wires stay where they
# are, so each counts as 5 um of distance.
set wired {}
set landed {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set item [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $touched [$net getName]]} continue
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
        if {$layer ni {M1 M2}} continue
      } else {
        set layer [[$shape getTechLayer] getName]
        if {$layer ni {M1 M2}} continue
      }
      set box [$shape getBox]
      if {[$box xMax] <= $xlo || [$box xMin] >= $xhi || [$box yMax] <= $ylo || [$box yMin] >= $yhi} continue
      set list [expr {$layer eq "M1" ? "landed" : "wired"}]
      lappend $list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
proc wires_over {x0 y0 x1 y1 ry0 ry1 {list wired}} {
  set key $list,$ry0,$ry1
  if {![dict exists $::row_wires $key]} {
    set found {}
    foreach box [set ::$list] {
      lassign $box bx0 by0 bx1 by1
      if {$ry0 < $by1 && $ry1 > $by0} {
        lappend found $box
      }
    }
    dict set ::row_wires $key $found
  }
  set count 0
  foreach box [dict get $::row_wires $key] {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      incr count
    }
  }
  return $count
}
set row_wires {}

# signal pin shapes of a master on one layer, or with obstructions, every shape on it,
# placed at x, y in a row of the given orientation
proc pin_boxes {master x y orient {layer M1} {obstructions 0}} {
  set height [$master getHeight]
  set boxes {}
  set shapes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  if {$obstructions} {
    lappend shapes {*}[$master getObstructions]
  }
  foreach box $shapes {
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
    if {$orient eq "MX"} {
      lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + $height - [$box yMax]}] \
        [expr {$x + [$box xMax]}] [expr {$y + $height - [$box yMin]}]]
    } else {
      lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

# rows in reach, each with the spans that are taken
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $ylo || [$box yMax] > $yhi} continue
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc taken {ry0 ry1} {
  set spans {}
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$y0 < $ry1 && $y1 > $ry0} {
      lappend spans [list $x0 $x1]
    }
  }
  lsort -integer -index 0 $spans
}

set removed_fill {}
foreach cell $added {
  set master [$cell getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set anchor [[dict get $anchors [$cell getName]] getBBox]
  set ax [expr {([$anchor xMin] + [$anchor xMax] - $width) / 2}]
  set ay [expr {([$anchor yMin] + [$anchor yMax]) / 2}]
  set best ""
  set penalty [expr {5 * $dbu}]
  foreach item $rows {
    lassign $item row rx0 ry0 rx1 ry1
    if {$ry1 - $ry0 != $height} continue
    set dy [expr {abs(($ry0 + $ry1) / 2 - $ay)}]
    if {$best ne "" && $dy >= [lindex $best 0]} continue
    set site [[$row getSite] getWidth]
    set start [expr {max($rx0, $xlo)}]
    foreach span [concat [taken $ry0 $ry1] [list [list [expr {min($rx1, $xhi)}] [expr {min($rx1, $xhi)}]]]] {
      lassign $span x0 x1
      # every site of the free gap from start to x0, clear of wires first
      set low [expr {$rx0 + (($start - $rx0 + $site - 1) / $site) * $site}]
      for {set x $low} {$x + $width <= $x0} {incr x $site} {
        set distance [expr {abs($x - $ax) + $dy}]
        if {$best ne "" && $distance + 0 >= [lindex $best 0]} continue
        if {[wires_over $x $ry0 [expr {$x + $width}] $ry1 $ry0 $ry1 landed]} continue
        set shorted 0
        foreach box [pin_boxes $master $x $ry0 [$row getOrient] M2 1] {
          incr shorted [wires_over {*}$box $ry0 $ry1]
        }
        if {$shorted} continue
        set over 0
        foreach box [pin_boxes $master $x $ry0 [$row getOrient]] {
          incr over [wires_over {*}$box $ry0 $ry1]
        }
        set score [expr {$distance + $penalty * $over}]
        if {$best eq "" || $score < [lindex $best 0]} {
          set best [list $score $x $ry0 [$row getOrient] $distance]
        }
      }
      set start [expr {max($start, $x1)}]
    }
  }
  if {$best eq ""} {
    error "irq_eco: no free span for [$cell getName] within reach of its counterpart"
  }
  lassign $best score x y orient distance
  $cell setOrient $orient
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend blocked [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  foreach item $fill {
    lassign $item inst fx0 fy0 fx1 fy1
    if {$inst in $removed_fill} continue
    if {$x < $fx1 && $x + $width > $fx0 && $y < $fy1 && $y + $height > $fy0} {
      lappend removed_fill $inst
    }
  }
  puts [format "irq_eco: %-48s %-22s at (%.3f, %.3f), %.2f um from %s" [$cell getName] [$master getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($distance) / $dbu}] [[dict get $anchors [$cell getName]] getName]]
}
set removed_names [lmap inst $removed_fill {$inst getName}]
foreach inst $removed_fill {
  odb::dbInst_destroy $inst
}
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# wires of every touched net go, so that the router takes each one whole
set unrouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}

set out [open $reports/irq_eco.rpt w]
puts $out "added cells [llength $added]"
foreach cell $added {
  puts $out [format "  %-52s %s" [$cell getName] [[$cell getMaster] getName]]
}
puts $out "scan stitches (neighbour, new register, next in chain)"
foreach stitch $stitches {
  puts $out "  $stitch"
}
puts $out "touched nets [dict size $touched], wires removed from $unrouted"
foreach name [lsort [dict keys $touched]] {
  puts $out "  $name"
}
puts $out "fill removed [llength $removed_names]"
foreach name [lsort $removed_names] {
  puts $out "  $name"
}
close $out
puts [exec cat $reports/irq_eco.rpt]

set out [open $run/irq_touched.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $out $name
}
close $out
set out [open $run/irq_stitches.txt w]
foreach stitch $stitches {
  puts $out "[lindex $stitch 0] [lindex $stitch 1]"
}
close $out
set out [open $run/irq_added.txt w]
foreach cell $added {
  puts $out [$cell getName]
}
close $out

write_db $run/irq_edit.odb
write_def $run/irq_edit.def
