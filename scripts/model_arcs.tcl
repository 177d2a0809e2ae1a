set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN_NAME)
set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set suffix [string tolower $corner]
set mode $::env(VIEW_MODE)

# kit cells
# The kit's SIMPLE libraries carry timing groups on output ports, so that warning is
# muted while they load.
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

# block timing with the specification's derates
# The model constraints are the mode's own with each driving cell replaced by the
# transition it gives, so that every figure counts from the block's pins. In shift
# mode they hold the clock gates' SE pins at 0 against the propagated 1 of scan_en.
read_verilog $views/$design.v
link_design $design
read_spef $views/${design}_$suffix.spef
suppress_msg 1521
read_sdc $views/${design}_${mode}_${suffix}_model.sdc
set clock_ports [lsort [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]

set table [open $::env(VIEW_ARCS) w]
puts $table "port kind clock edge block_ps"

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
        puts $table "$port $kind none $edge none"
      }
      dict for {name value} $worst {
        puts $table [format "%s %s %s %s %.3f" $port $kind $name $edge $value]
      }
    }
  }
}

# clock to output at the constraints' load, from the clock pin
foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
  foreach {kind delay} {max_clock_to_output max min_clock_to_output min} {
    foreach edge {rise fall} {
      set found 0
      foreach clock [all_clocks] {
        set end [lindex [find_timing_paths -from $clock -${edge}_to [get_ports $port] -path_delay $delay] 0]
        if {$end eq "" || [$end is_unconstrained]} continue
        puts $table [format "%s %s %s %s %.3f" $port $kind [get_name $clock] $edge [expr {[$end data_arrival_time] * 1e12}]]
        set found 1
      }
      if {!$found} {
        puts $table "$port $kind none $edge none"
      }
    }
  }
}

# clock tree paths to every register and macro clock pin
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
  set source [get_full_name [get_property $clock sources]]
  foreach edge {rise fall} {
    # arrivals count from the clock's edge, the falling one half a period on
    set offset [expr {$edge eq "rise" ? 0.0 : [get_property $clock period] / 2.0}]
    set longest [tcl::mathfunc::max {*}[dict get $arrivals $name,$edge,max]]
    set shortest [tcl::mathfunc::min {*}[dict get $arrivals $name,$edge,min]]
    puts $table [format "%s max_clock_tree %s %s %.3f" $source $name $edge [expr {$longest - $offset}]]
    puts $table [format "%s min_clock_tree %s %s %.3f" $source $name $edge [expr {$shortest - $offset}]]
  }
}
close $table

puts "block arcs written"
