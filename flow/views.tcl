set platform $::env(PLATFORM_DIR)
set run $::env(RUN_DIR)
set design $::env(DESIGN_NAME)
set step $::env(VIEW_STEP)
set views $run/views
file mkdir $views
set_thread_count $::env(NUM_CORES)
set macros {fakeram_256x128 fakeram_256x64}

proc corner_libraries {view} {
  global platform macros
  set files {}
  # The kit has a second, later SIMPLE file for RVT at FF. The first of each group is
  # the release that the flow and sign-off read.
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${view}_nldm_2*.lib*]] 0]
    }
  }
  foreach macro $macros {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  return $files
}

# derated copies of a corner's views
# write_timing_model sets every derate of the SDC aside while it writes (the model is
# the same with a late derate of 1.05 or 2.0), so the models are written from copies
# that carry them: cell delays and wire resistance scaled by the late derates for max
# and by the early ones for min, and the SRAMs by their own.
if {$step eq "derated"} {
  set corner $::env(VIEW_CORNER)
  set copies $run/views_derated/[string tolower $corner]
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  set script [file join [file dirname [file normalize [info script]]] derate_views.py]

  set input [open [file join [file dirname [info script]] .. constraints ssbs_boundary.sdc]]
  set derates {}
  foreach line [split [read $input] \n] {
    if {[regexp {^set_timing_derate -(early|late) ([\d.]+) -(cell|net)_delay\s*(\[get_lib_cells \*/fakeram_\*\])?\s*$} \
        $line -> side factor kind sram]} {
      dict set derates $side,[expr {$sram eq "" ? $kind : "sram"}] $factor
    }
  }
  close $input
  if {[dict size $derates] != 6} {
    error "ssbs_boundary.sdc gives derates {$derates}, not early and late for cells, nets and SRAMs"
  }

  # The early copies take library names of their own, so that both can be loaded.
  foreach {side name} {late {} early _early} {
    file delete -force $copies/$side
    file mkdir $copies/$side
    foreach file [corner_libraries $corner] {
      set factor [dict get $derates $side,[expr {[string match *fakeram* $file] ? "sram" : "cell"}]]
      set target $copies/$side/[file rootname [file tail [string map {.gz {}} $file]]].lib
      exec $python $script liberty $factor $file $target {*}$name
    }
    exec $python $script spef [dict get $derates $side,net] $views/${design}_[string tolower $corner].spef \
      $copies/$side/$design.spef
  }
  # the port nets alone, read again after each change of the output loads (model_tables)
  puts [exec $python [file join [file dirname [file normalize [info script]]] .. scripts port_spef.py] \
    $views/${design}_[string tolower $corner].spef $copies/${design}_ports.spef]
  puts "derated copies of the $corner views in $copies: $derates"
  exit
}

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

proc read_corner {view args} {
  foreach file [corner_libraries $view] {
    read_liberty {*}$args $file
  }
}

# Liberty
# write_timing_model gives every corner the slow clock-to-output when several are
# loaded, so the parasitics and model steps read their own corner only.
switch $step {
  netlist {}
  constraints {
    define_corners slow fast
    read_corner SS -corner slow
    read_corner FF -corner fast
  }
  model {
    set corner $::env(VIEW_CORNER)
    set suffix [string tolower $corner]
    set copies $run/views_derated/$suffix
    foreach {side flag} {late -max early -min} {
      foreach file [lsort [glob $copies/$side/*.lib]] {
        read_liberty $flag $file
      }
    }
  }
  default {
    set corner $::env(VIEW_CORNER)
    set suffix [string tolower $corner]
    read_corner $corner
  }
}
read_db $::env(VIEW_DB)
set block [ord::get_db_block]

switch $step {
  netlist {
    # The abstract also obstructs the implant layers and M8 and M9 over the whole
    # block, which would cover the supply pins, so only M1 to M7 keep their obstruction.
    write_abstract_lef -bloat_occupied_layers $views/$design.abstract.lef
    set routing {M1 M2 M3 M4 M5 M6 M7}
    set input [open $views/$design.abstract.lef]
    set output [open $views/$design.lef w]
    set obstruction 0
    set keep 1
    set obstructed {}
    while {[gets $input line] >= 0} {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set obstruction 1
      } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
        set obstruction 0
        set keep 1
      } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set keep [expr {$layer in $routing}]
        if {$keep} {
          lappend obstructed $layer
        }
      }
      if {$keep} {
        puts $output $line
      }
    }
    close $input
    close $output
    file delete $views/$design.abstract.lef
    if {[lsort $obstructed] ne $routing} {
      error "abstract obstructs [lsort $obstructed], not $routing"
    }

    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER CORE_ANTENNACELL}} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $views/$design.v
    write_verilog -include_pwr_gnd $views/${design}_physical.v

    file copy -force $run/$design.scandef $views/$design.scandef
  }

  parasitics {
    # Extraction drops the router's patches, so this session writes no database.
    set routed 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
      }
    }
    if {$routed} {
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
      write_spef $views/${design}_$suffix.spef
    } else {
      puts "[file tail $::env(VIEW_DB)] has no wires, so its SPEF holds placement estimates"
      source $platform/setRC.tcl
      set_wire_rc -clock -layer M5
      estimate_parasitics -placement -spef_file $views/${design}_$suffix.spef
    }
  }

  constraints {
    set mode $::env(VIEW_MODE)
    read_spef -corner slow $views/${design}_ss.spef
    read_spef -corner fast $views/${design}_ff.spef
    set ::clock_tree_built 1
    read_sdc [file join [file dirname [info script]] .. constraints ssbs_$mode.sdc]
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/${design}_$mode.sdc
  }

  model_constraints {
    # write_timing_model counts a port's driving cell into every arc, so the model
    # constraints give each input the transition that the driving cell gives it here.
    set mode $::env(VIEW_MODE)
    read_spef $views/${design}_$suffix.spef
    read_sdc $views/${design}_$mode.sdc
    set transitions {}
    foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
      foreach edge {rise fall} {
        foreach delay {max min} {
          set slew [get_property [get_ports $port] slew_${delay}_$edge]
          lappend transitions [format "set_input_transition -%s -%s %.3f \[get_ports {%s}\]" $edge $delay $slew $port]
        }
      }
    }

    set input [open $views/${design}_$mode.sdc]
    set output [open $views/${design}_${mode}_${suffix}_model.sdc w]
    set dropping 0
    while {[gets $input line] >= 0} {
      if {[string match set_driving_cell* $line]} {
        set dropping 1
      }
      if {!$dropping} {
        puts $output $line
      }
      if {![string match {*\\} $line]} {
        set dropping 0
      }
    }
    close $input
    puts $output [join $transitions \n]

    # OpenSTA passes no rising edge through an ICG cell whose SE or ENA is held at 1,
    # which leaves every gated register unclocked in shift mode. The gates' SE pins are
    # therefore held at 0 against the propagated 1, and their ENA pins lose their
    # checks, so that each gate passes the clock as it does in shift mode.
    if {$mode eq "shift"} {
      set gates [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {get_full_name $cell}]]
      if {![llength $gates]} {
        error "no clock gates in $design"
      }
      puts $output "set_case_analysis 0 \[get_pins {[lmap gate $gates {string cat $gate /SE}]}\]"
      puts $output "set_false_path -to \[get_pins {[lmap gate $gates {string cat $gate /ENA}]}\]"
    }
    close $output
  }

  model {
    set mode $::env(VIEW_MODE)
    set library ${design}_${mode}_$suffix
    set model $views/$library.lib
    read_spef -max $copies/late/$design.spef
    read_spef -min $copies/early/$design.spef
    # shift mode holds the clock gates' SE pins against scan_en (see model_constraints)
    suppress_msg 1521
    read_sdc $views/${design}_${mode}_${suffix}_model.sdc
    # the copies carry the derates
    unset_timing_derate
    set_propagated_clock [all_clocks]
    write_timing_model -library_name $library -cell_name $design $model
  }

  model_tables {
    set mode $::env(VIEW_MODE)
    set library ${design}_${mode}_$suffix
    set model $views/$library.lib
    set copies $run/views_derated/$suffix
    read_spef $views/${design}_$suffix.spef
    suppress_msg 1521
    read_sdc $views/${design}_${mode}_${suffix}_model.sdc
    set_propagated_clock [all_clocks]

    # clock-to-output tables
    # write_timing_model sets a load on each output at each point of its tables, and
    # OpenSTA 3.1 then drops the output net's SPEF parasitics: the point gets no wire,
    # or the parasitics reduced for the load before. Its tables were up to 5.8 ps short
    # at 46 fF and 13 ps at 92 fF (release 1.1). This session times each point again
    # from the kit's Liberty, the SPEF and the model constraints with the derates, and
    # reads the port nets' SPEF anew after each change of the loads, which gives the
    # figures of a session started at that load. (Read for max or min alone, as the
    # model session reads its derated copies, a SPEF of the port nets replaces every
    # other net's parasitics too.) The model keeps the tool's arcs and its setup, hold
    # and clock tree figures, and takes these delays and transitions. write_timing_model
    # also gives each output its maximum delay only, and OpenSTA takes the first of two
    # such arcs for min analysis too, so a second file, read for min analysis, holds
    # the minimum delays and transitions.
    set input [open $model]
    set lines [split [string trimright [read $input] \n] \n]
    close $input
    if {[lsearch -regexp $lines {^\s*(max_capacitance|max_transition)\s*:}] >= 0} {
      error "$model holds pin limits already, so it is not as write_timing_model wrote it: run the model step first"
    }
    set outputs {}
    set tables {}
    set capacitances {}
    set pin ""
    set arc ""
    foreach line $lines {
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set arc ""
      } elseif {[regexp {^\s*capacitance\s*:\s*([-\d.eE+]+)\s*;} $line -> value] && $pin ne ""} {
        dict set capacitances $pin $value
      } elseif {[regexp {^\s*bus\(} $line]} {
        set pin ""
      } elseif {[regexp {^      timing\(\)} $line]} {
        set arc ""
        set related ""
      } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
      } elseif {[regexp {timing_type\s*:\s*rising_edge\s*;} $line]} {
        if {[dict exists $outputs $pin]} {
          error "$model: $pin has more than one clock-to-output arc"
        }
        dict set outputs $pin $related
        set arc rising_edge
      } elseif {$arc eq "rising_edge" && [regexp {^\s*cell_rise\(\w+\)} $line]} {
        set arc table
      } elseif {$arc eq "table" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> index]} {
        dict set tables $pin [split [string map {" " ""} $index] ,]
        set arc ""
      }
    }
    # Where MODEL_MIDPOINTS is 1, each clock-to-output table also gets the midpoint of
    # every interval of its loads. The tool's tables double from one point to the next,
    # and the compact build's apb_prdata outputs bend enough between 46 and 92 fF that
    # the interpolated minimum delay at 69 fF was 3 ps long at FF.
    set midpoints [expr {[info exists ::env(MODEL_MIDPOINTS)] && $::env(MODEL_MIDPOINTS)}]
    if {$midpoints} {
      dict for {pin index} $tables {
        set points {}
        foreach low [lrange $index 0 end-1] high [lrange $index 1 end] {
          lappend points [format %.5f $low] [format %.5f [expr {($low + $high) / 2.0}]]
        }
        lappend points [format %.5f [lindex $index end]]
        dict set tables $pin $points
      }
    }
    set loads {}
    dict for {pin index} $tables {
      lappend loads {*}$index
    }
    set loads [lsort -real -unique $loads]
    if {![dict size $outputs] || [dict size $tables] != [dict size $outputs]} {
      error "$model: [dict size $outputs] clock-to-output arcs, [dict size $tables] with a load table"
    }

    proc read_port_parasitics {} {
      upvar #0 copies copies design design
      read_spef $copies/${design}_ports.spef
    }
    set measured {}
    set unchecked {}
    set unlatched {}
    # A chip looks a table up at the total capacitance on the output's net, which
    # includes the model pin's own capacitance (the block's wire to the pin), so each
    # point is timed with the table's load less that capacitance on the port.
    dict for {pin clock} $outputs {
      if {![dict exists $capacitances $pin]} {
        error "$model: no capacitance on output $pin"
      }
    }
    foreach load $loads {
      dict for {pin clock} $outputs {
        set external [expr {$load - [dict get $capacitances $pin]}]
        if {$external <= 0.0} {
          error "$pin: its capacitance [dict get $capacitances $pin] fF is above the table's load $load fF"
        }
        set_load -pin_load $external [get_ports $pin]
      }
      read_port_parasitics
      dict for {pin clock} $outputs {
        foreach edge {rise fall} {
          foreach delay {max min} {
            set end [lindex [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $pin] -path_delay $delay] 0]
            if {$end eq "" || [$end is_unconstrained]} {
              if {$delay eq "max"} {
                error "$pin has no maximum delay from $clock in $mode mode"
              }
              # no hold check on this output in this mode, so the shortest delay possible
              set value 0.0
              dict set unchecked $pin 1
            } elseif {[$end is_output_delay]} {
              set value [expr {[$end data_arrival_time] * 1e12}]
            } elseif {[$end is_path_delay]} {
              # set_max_delay -ignore_clock_latency leaves the clock tree out of the
              # path's arrival, so the delay from the clock pin is the port's arrival
              set value [get_property [lindex [get_property $end points] end] arrival]
              dict set unlatched $pin 1
            } else {
              error "$pin: a $delay path from $clock that ends neither at an output delay nor at a path delay"
            }
            dict lappend measured $delay,$pin,cell_$edge [format %.5f $value]
          }
          foreach delay {max min} {
            dict lappend measured $delay,$pin,${edge}_transition \
              [format %.5f [get_property [get_ports $pin] slew_${delay}_$edge]]
          }
        }
      }
    }

    # design-rule limits at the pins (scripts/port_limits.tcl): the largest load that
    # each output may drive and the slowest transition that each input may take
    source [file join [file dirname [file normalize [info script]]] .. scripts port_limits.tcl]
    set limits [dict merge \
      [port_limits load [lsort [lmap port [all_outputs] {get_full_name $port}]] 400.0 16 read_port_parasitics] \
      [port_limits transition [lsort [lmap port [all_inputs] {get_full_name $port}]] 2000.0 16 read_port_parasitics]]
    dict for {port value} $limits {
      if {$value eq "none"} {
        dict unset limits $port
      }
    }
    set limited 0

    # both files
    foreach {delay target name} [list max $model $library min $views/${library}_min.lib ${library}_min] {
      set output [open $target.new w]
      set pin ""
      set arc ""
      foreach line $lines {
        if {[regexp {^library \(} $line]} {
          set line "library ($name) \{"
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
          set arc ""
        } elseif {[regexp {^\s*bus\(} $line]} {
          # a bus group's own direction gets no limit
          set pin ""
          set arc ""
        } elseif {[regexp {^(\s*)direction\s*:\s*(input|output)\s*;} $line -> indent direction] && [dict exists $limits $pin]} {
          # the limit is on the total capacitance at the pin, its own included
          set value [dict get $limits $pin]
          if {$direction eq "output"} {
            set value [expr {$value + [dict get $capacitances $pin]}]
          }
          set value [expr {floor($value * 100.0) / 100.0}]
          append line \n$indent[format "%s : %.2f;" [expr {$direction eq "output" ? "max_capacitance" : "max_transition"}] $value]
          incr limited
        } elseif {[regexp {^      timing\(\)} $line]} {
          set arc ""
        } elseif {[regexp {timing_type\s*:\s*rising_edge\s*;} $line]} {
          set arc rising_edge
        } elseif {$arc ne "" && [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
          set arc $table
        } elseif {$midpoints && $arc ni {"" rising_edge} && [regexp {^(\s*)index_1\(} $line -> indent]} {
          set line "${indent}index_1(\"[join [dict get $tables $pin] {, }]\");"
        } elseif {$arc ni {"" rising_edge} && [regexp {^(\s*)values\(} $line -> indent]} {
          set row {}
          foreach value [dict get $measured $delay,$pin,$arc] load $loads {
            if {$load in [dict get $tables $pin]} {
              lappend row $value
            }
          }
          set line "${indent}values(\"[join $row ,]\");"
        }
        puts $output $line
      }
      close $output
      file rename -force $target.new $target
    }
    if {$limited != 2 * [dict size $limits]} {
      error "[dict size $limits] port limits, $limited written into the two files"
    }
    puts "$library.lib, ${library}_min.lib: clock-to-output timed at [llength $loads] loads on [dict size $outputs] outputs"
    puts "limits on [dict size $limits] pins of [llength [all_outputs]] outputs and [llength [all_inputs]] inputs: max_capacitance on outputs, max_transition on inputs"
    if {[dict size $unchecked]} {
      puts "minimum of 0 ps, no hold check in $mode: [dict keys $unchecked]"
    }
    if {[dict size $unlatched]} {
      puts "maximum from the clock pin, the block's path delay ignores the clock tree: [dict keys $unlatched]"
    }
  }
}
