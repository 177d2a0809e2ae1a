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
foreach vt {LVT SLVT} {
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    read_liberty $file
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

# block model
read_liberty $views/${design}_$suffix.lib
set model [get_lib_cells ${design}_$suffix/$design]
if {![llength $model]} {
  error "${design}_$suffix.lib has no cell $design"
}
set pins {}
foreach pin [get_lib_pins ${design}_$suffix/$design/*] {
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
  error "${design}_$suffix.lib pins differ from $design.v: [lrange $mismatches 0 9]"
}
set input [open $views/${design}_$suffix.lib]
set model_text [read $input]
close $input
set setup [regexp -all {timing_type\s*:\s*setup_rising} $model_text]
set clock_to_output [regexp -all {timing_type\s*:\s*rising_edge} $model_text]
if {!$setup || !$clock_to_output} {
  error "${design}_$suffix.lib has $setup setup and $clock_to_output clock-to-output arcs"
}
puts "model ${design}_$suffix.lib: [dict size $pins] pins match the netlist, $setup setup and $clock_to_output clock-to-output arcs"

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

# port timing for the model comparison
# Path end methods give seconds, point properties picoseconds. Output paths are taken
# from the launch edge at 0, which holds for both clocks (no waveform offset).
if {[info exists ::env(VIEW_PORTS)]} {
  set table [open $::env(VIEW_PORTS) w]
  puts $table "port kind clock block_ps"
  foreach bus {s_axis_re_tdata crc_data apb_pwdata} {
    foreach port [get_ports -quiet $bus*] {
      set name [get_full_name $port]
      set worst ""
      foreach end [find_timing_paths -from $port -path_delay max -group_path_count 100 -endpoint_path_count 1] {
        if {![$end is_check]} continue
        set entry ""
        foreach point [get_property $end points] {
          if {[get_full_name [get_property $point pin]] eq $name} {
            set entry [get_property $point arrival]
          }
        }
        if {$entry eq ""} {
          error "no path point at $name"
        }
        set value [expr {([$end data_arrival_time] - [$end target_clk_delay] + [$end margin]) * 1e12 - $entry}]
        if {$worst eq "" || $value > [lindex $worst 0]} {
          set worst [list $value [get_name [get_property $end endpoint_clock]]]
        }
      }
      if {$worst eq ""} {
        puts $table "$name setup none none"
        continue
      }
      puts $table [format "%s setup %s %.2f" $name [lindex $worst 1] [lindex $worst 0]]
    }
  }
  foreach bus {m_axis_llr_tdata crc_ready apb_prdata} {
    foreach port [get_ports -quiet $bus*] {
      set name [get_full_name $port]
      set end [lindex [find_timing_paths -to $port -path_delay max] 0]
      if {$end eq "" || [$end is_unconstrained]} {
        error "no constrained path to $name"
      }
      set clock [get_name [get_property $end startpoint_clock]]
      puts $table [format "%s clock_to_output %s %.2f" $name $clock [expr {[$end data_arrival_time] * 1e12}]]
    }
  }
  close $table
}

puts "read back passed"
