set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN_NAME)
set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set suffix [string tolower $corner]
set mode $::env(VIEW_MODE)

# kit cells
# The kit's SIMPLE libraries carry timing groups on output ports, so that warning is
# muted while they load and every later warning still fails the read-back.
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
unsuppress_msg 1212
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# simulation netlist
read_verilog $views/$design.v
link_design $design
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
set cells [llength [get_cells *]]
if {![dict size $ports] || !$cells} {
  error "$design.v links to [dict size $ports] ports and $cells cells"
}
puts "netlist $design.v: [dict size $ports] ports, $cells cells"

# block models for max and min analysis
foreach library [list ${design}_${mode}_$suffix ${design}_${mode}_${suffix}_min] {
  read_liberty $views/$library.lib
  set model [get_lib_cells $library/$design]
  if {![llength $model]} {
    error "$library.lib has no cell $design"
  }
  set pins {}
  foreach pin [get_lib_pins $library/$design/*] {
    dict set pins [get_full_name $pin] [get_property $pin direction]
  }
  set mismatches {}
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      lappend mismatches "$name missing"
    } elseif {[dict get $pins $name] ne $direction} {
      lappend mismatches "$name [dict get $pins $name], netlist $direction"
    }
  }
  dict for {name direction} $pins {
    if {[dict exists $ports $name] || [llength [dict filter $ports key "$name\\\[*"]]} continue
    if {$name ni {VDD VSS}} {
      lappend mismatches "$name $direction not in the netlist"
    }
  }
  if {[llength $mismatches]} {
    error "$library.lib pins differ from $design.v: [lrange $mismatches 0 9]"
  }
  set input [open $views/$library.lib]
  set model_text [read $input]
  close $input
  set counts {}
  foreach type {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path} {
    set count [regexp -all "timing_type\\s*:\\s*$type\\s*;" $model_text]
    if {!$count} {
      error "$library.lib has no $type arc"
    }
    lappend counts "$count $type"
  }
  puts "model $library.lib: [dict size $pins] pins match the netlist, arcs [join $counts {, }]"
}

# parasitics
read_spef $views/${design}_$suffix.spef
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no annotation summary after ${design}_$suffix.spef"
}
puts "parasitics ${design}_$suffix.spef: $unannotated unannotated drivers"

# constraints
read_sdc $views/${design}_$mode.sdc
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne {clk pclk}} {
  error "${design}_$mode.sdc defines clocks {$clocks}, not {clk pclk}"
}
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

puts "read back passed"
