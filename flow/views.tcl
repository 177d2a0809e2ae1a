set platform $::env(PLATFORM_DIR)
set run $::env(RUN_DIR)
set design $::env(DESIGN_NAME)
set step $::env(VIEW_STEP)
set views $run/views
file mkdir $views
set_thread_count $::env(NUM_CORES)

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeram_256x128 fakeram_256x64}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

proc read_corner {view args} {
  global platform macros
  foreach vt {LVT SLVT} {
    foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${view}_nldm_2*.lib*]] {
      read_liberty {*}$args $file
    }
  }
  foreach macro $macros {
    read_liberty {*}$args $platform/lib/NLDM/$macro.lib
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

    # The timing models are written from func mode without set_driving_cell, because
    # write_timing_model counts the clock port's driving cell into every arc.
    if {$mode eq "func"} {
      set input [open $views/${design}_func.sdc]
      set output [open $views/${design}_model.sdc w]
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
      close $output
    }
  }

  model {
    read_spef $views/${design}_$suffix.spef
    read_sdc $views/${design}_model.sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${design}_$suffix -cell_name $design $views/${design}_$suffix.lib
  }
}
