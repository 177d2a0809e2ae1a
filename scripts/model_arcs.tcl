set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN_NAME)
set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set suffix [string tolower $corner]
set mode $::env(VIEW_MODE)

set target $::env(VIEW_TARGET)
set library ${design}_${mode}_$suffix
set arcs $::env(VIEW_ARCS)

if {$target eq "block"} {
  # kit cells
  # The kit's SIMPLE libraries carry timing groups on output ports, so that warning is
  # muted while they load.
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

  # block timing with the specification's derates
  # The model constraints are the mode's own with each driving cell replaced by the
  # transition it gives, so that every figure counts from the block's pins. In shift
  # mode they hold the clock gates' SE pins at 0 against the propagated 1 of scan_en.
  read_verilog $views/$design.v
  link_design $design
  read_spef $views/${design}_$suffix.spef
  suppress_msg 1521
  read_sdc $views/${library}_model.sdc

  # OpenSTA 3.1 drops an output net's SPEF parasitics when set_load changes its load
  # after timing has run, so the port nets' SPEF is read again after each change
  # (scripts/port_spef.py). The first load is set before anything is timed, and the
  # outputs are timed at it again at the end, which must give the same figures.
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  set port_spef [file rootname $arcs]_ports.spef
  puts [exec $python [file join [file dirname [file normalize [info script]]] port_spef.py] \
    $views/${design}_$suffix.spef $port_spef]
  proc read_port_parasitics {} {
    read_spef $::port_spef
  }
} else {
  # the model as a chip times it
  # The block is one instance in a wrapper whose ports are the block's pins. The two
  # models are read for max and for min analysis, and the constraints are those of the
  # model without the derates, which the models carry, and without anything inside.
  read_liberty -max $views/$library.lib
  read_liberty -min $views/${library}_min.lib
  set buses {}
  set input [open $views/$design.v]
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction range high low name]} {
      dict set buses $name [list $direction $range]
    }
  }
  close $input
  set wrapper [file rootname $arcs]_wrapper
  set output [open $wrapper.v w]
  puts $output "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
  dict for {bus declaration} $buses {
    puts $output "  [lindex $declaration 0] [lindex $declaration 1]$bus;"
  }
  puts $output "  $design u_block ([join [lmap bus [dict keys $buses] {string cat . $bus ( $bus )}] {, }]);"
  puts $output "endmodule"
  close $output
  read_verilog $wrapper.v
  link_design ${design}_wrapper

  set input [open $views/${library}_model.sdc]
  set output [open $wrapper.sdc w]
  set command ""
  foreach line [split [read $input] \n] {
    append command $line
    if {[string match {*\\} $line]} {
      set command [string range $command 0 end-1]
      continue
    }
    if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_input_delay|set_output_delay|set_input_transition|set_load|set_case_analysis|set_false_path|set_max_delay)\M} $command]
        && ![regexp {get_pins|get_cells|get_lib_cells} [regsub {\-reference_pin \[get_pins \{[^\}]*\}\]} $command {}]]} {
      puts $output [regsub {\-reference_pin \[get_pins \{[^\}]*\}\]} $command {}]
    }
    set command ""
  }
  close $input
  close $output
  read_sdc $wrapper.sdc
  # the wrapper has no parasitics
  proc read_port_parasitics {} {}
}
source [file join [file dirname [file normalize [info script]]] port_limits.tcl]

# output loads of the comparison: the points of the models' tables up to 92.16 fF, the
# constraints' 10 fF, and the middle of each of the upper intervals
set loads [expr {[info exists ::env(VIEW_LOADS)] ? $::env(VIEW_LOADS) : "1.44 2.88 5.76 10 11.52 17.28 23.04 34.56 46.08 69.12 92.16"}]
set_load -pin_load [lindex $loads 0] [all_outputs]
set clock_ports [lsort [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]

set table [open $arcs w]
puts $table "port kind clock edge load value"

# setup and hold at each input, from the pin to the register's clock pin
foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
  if {$port in $clock_ports} continue
  foreach {kind delay} {setup max hold min} {
    foreach edge {rise fall} {
      set worst {}
      foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay \
          -group_path_count 100000 -endpoint_path_count 1] {
        if {[$end is_output_delay]} {
          error "$port reaches an output in $mode mode, which the comparison does not cover"
        }
        if {![$end is_check] && ![$end is_path_delay]} continue
        set start [get_property [lindex [get_property $end points] 0] arrival]
        set data [expr {[$end data_arrival_time] * 1e12 - $start}]
        set clock [expr {[$end target_clk_delay] * 1e12}]
        set margin [expr {[$end margin] * 1e12}]
        if {$kind eq "setup"} {
          set value [expr {$data - $clock + $margin}]
        } else {
          set value [expr {$clock - $data + $margin}]
        }
        set name [get_name [get_property $end endpoint_clock]]
        if {![dict exists $worst $name] || $value > [dict get $worst $name]} {
          dict set worst $name $value
        }
      }
      if {![dict size $worst]} {
        puts $table "$port $kind none $edge - none"
      }
      dict for {name value} $worst {
        puts $table [format "%s %s %s %s - %.3f" $port $kind $name $edge $value]
      }
    }
  }
}

# clock to output at each load, from the clock pin
proc clock_to_output {load} {
  set values {}
  foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
    foreach {kind delay} {max_clock_to_output max min_clock_to_output min} {
      foreach edge {rise fall} {
        set found 0
        foreach clock [all_clocks] {
          set end [lindex [find_timing_paths -from $clock -${edge}_to [get_ports $port] -path_delay $delay] 0]
          if {$end eq "" || [$end is_unconstrained]} continue
          lappend values [format "%s %s %s %s %s %.3f" $port $kind [get_name $clock] $edge $load [expr {[$end data_arrival_time] * 1e12}]]
          set found 1
        }
        if {!$found} {
          lappend values "$port $kind none $edge $load none"
        }
      }
    }
  }
  return $values
}
set first {}
foreach load $loads {
  set_load -pin_load $load [all_outputs]
  read_port_parasitics
  set values [clock_to_output $load]
  if {$first eq ""} {
    set first $values
  }
  puts $table [join $values \n]
}
set_load -pin_load [lindex $loads 0] [all_outputs]
read_port_parasitics
if {[clock_to_output [lindex $loads 0]] ne $first} {
  error "the outputs timed at [lindex $loads 0] fF again after the other loads give other figures"
}

# clock tree paths to every register and macro clock pin
if {$target eq "block"} {
  set sinks [all_registers -clock_pins]
  lappend sinks {*}[get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "lib_pin_name == clk"]
  set arrivals {}
  foreach sink $sinks {
    set clocks [get_property $sink clocks]
    if {[llength $clocks] != 1} {
      error "[get_full_name $sink] is reached by [llength $clocks] clocks"
    }
    set name [get_name $clocks]
    foreach edge {rise fall} {
      dict lappend arrivals $name,$edge,max [get_property $sink arrival_max_$edge]
      dict lappend arrivals $name,$edge,min [get_property $sink arrival_min_$edge]
    }
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach edge {rise fall} {
      # arrivals count from the clock's edge, the falling one half a period on
      set offset [expr {$edge eq "rise" ? 0.0 : [get_property $clock period] / 2.0}]
      dict set latency $name,$edge,max [expr {[tcl::mathfunc::max {*}[dict get $arrivals $name,$edge,max]] - $offset}]
      dict set latency $name,$edge,min [expr {[tcl::mathfunc::min {*}[dict get $arrivals $name,$edge,min]] - $offset}]
    }
  }
} else {
  # the model's clock tree paths, as the internal latency of its clock pin
  set latency {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    sta::redirect_string_begin
    report_clock_latency -clock $clock -include_internal_latency -digits 3
    set report [sta::redirect_string_end]
    set edge ""
    foreach line [split $report \n] {
      if {[regexp {^(rise|fall) -> } $line -> edge]} {
      } elseif {[regexp {^\s*([-\d.]+)\s+([-\d.]+) internal clock latency} $line -> early late] && $edge ne ""} {
        dict set latency $name,$edge,max $late
        dict set latency $name,$edge,min $early
      }
    }
    foreach edge {rise fall} {
      if {![dict exists $latency $name,$edge,max]} {
        error "no internal clock latency for $name ($edge) in\n$report"
      }
    }
  }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set source [get_full_name [get_property $clock sources]]
  foreach edge {rise fall} {
    puts $table [format "%s max_clock_tree %s %s - %.3f" $source $name $edge [dict get $latency $name,$edge,max]]
    puts $table [format "%s min_clock_tree %s %s - %.3f" $source $name $edge [dict get $latency $name,$edge,min]]
  }
}

# design-rule limits: the largest load at each output and the slowest transition at
# each input before a pin on the port's net breaks its limit. On the block they are
# found from the kit's Liberty (scripts/port_limits.tcl). On the model they are the
# max_transition of each input pin and, at each output, its max_capacitance less the
# pin's own capacitance, which the limit includes, the larger of the two files. They
# are read from the files: OpenSTA's own capacitance check lets a load pass up to
# about 1 fF over the limit (a wrapper with max_capacitance 50.67 fF on a pin passed
# 51.16 fF), so a search in the wrapper would overstate them.
if {$target eq "block"} {
  set limits [dict merge \
    [port_limits load [lsort [lmap port [all_outputs] {get_full_name $port}]] 400.0 16 read_port_parasitics] \
    [port_limits transition [lsort [lmap port [all_inputs] {get_full_name $port}]] 2000.0 16 read_port_parasitics]]
} else {
  set limits {}
  set found {}
  foreach port [get_ports *] {
    dict set limits [get_full_name $port] none
  }
  foreach file [list $views/$library.lib $views/${library}_min.lib] {
    set input [open $file]
    set pin ""
    while {[gets $input line] >= 0} {
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      } elseif {[regexp {^\s*(bus|timing)\(} $line]} {
        set pin ""
      } elseif {[regexp {^\s*(max_capacitance|max_transition|capacitance)\s*:\s*([-\d.eE+]+)\s*;} $line -> attribute value] && $pin ne ""} {
        # the model's supply pins, which the wrapper leaves out, have a capacitance only
        if {![dict exists $limits $pin]} {
          if {$attribute ne "capacitance"} {
            error "$file: $attribute on $pin, which the wrapper does not have"
          }
          continue
        }
        dict set found $file,$pin,$attribute $value
      }
    }
    close $input
    foreach port [dict keys $limits] {
      if {[dict exists $found $file,$port,max_transition]} {
        set value [dict get $found $file,$port,max_transition]
      } elseif {[dict exists $found $file,$port,max_capacitance]} {
        if {![dict exists $found $file,$port,capacitance]} {
          error "$file: $port has max_capacitance and no capacitance"
        }
        set value [expr {[dict get $found $file,$port,max_capacitance] - [dict get $found $file,$port,capacitance]}]
      } else {
        continue
      }
      set before [dict get $limits $port]
      if {$before eq "none" || $value > $before} {
        dict set limits $port $value
      }
    }
  }
}
dict for {port value} $limits {
  set kind [expr {[get_property [get_ports $port] direction] eq "output" ? "max_capacitance" : "max_transition"}]
  if {$value eq "none"} {
    puts $table "$port $kind - - - none"
  } else {
    puts $table [format "%s %s - - - %.3f" $port $kind $value]
  }
}
close $table

puts "arcs written"
