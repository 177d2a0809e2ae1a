source [file join [file dirname [info script]] .. flow common.tcl]

# skew, insertion delay and port registers of a stage after the tree, in one sign-off mode
set stage $::env(STAGE)
set mode $::env(MODE)
read_db $run/$stage.odb
source [file join [file dirname [info script]] .. flow rvt.tcl]
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints ssbs_$mode.sdc]
flow_settings
set_propagated_clock [all_clocks]

# extracted parasitics where the stage wrote them, the placer's estimate before routing
if {[file exists $run/$stage.spef]} {
  read_spef -corner slow $run/$stage.spef
  read_spef -corner fast $run/$stage.spef
  set parasitics "extracted parasitics"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}

# {clock {pin {corner seconds}}} at every register clock pin, SRAMs left out
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set failed 0
foreach clock {clk pclk} {
  if {![dict exists $latencies $clock]} {
    puts "no propagated arrival for $clock"
    set failed 1
  }
}

# branch classes, and registers that the clock port drives with no tree between
set classes [clock_sink_classes {clk pclk}]
set block [ord::get_db_block]
foreach port {clk pclk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match ICG* [$master getName]]} {
      puts "no clock tree: $port drives [[$iterm getInst] getName] directly"
      set failed 1
    }
  }
}

# registers on port paths
# Clocks, resets and scan_en carry no budget. The scan ports have one only in shift mode.
set skipped {clk pclk rst_n presetn scan_en}
if {$mode ne "shift"} {
  lappend skipped scan_in* scan_out*
}
set port_registers {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set skip 0
  foreach pattern $skipped {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} continue
  set input [expr {[get_property $port direction] eq "input"}]
  set paths [find_timing_paths {*}[expr {$input ? "-from" : "-to"}] $port -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach path_end $paths {
    set path [$path_end path]
    set pin [expr {$input ? [$path_end pin] : [[$path start_path] pin]}]
    if {[$pin is_top_level_port]} continue
    dict lappend port_registers [get_full_name [$pin instance]]/CLK $name
  }
}

set out [open $reports/${stage}_clocks_$mode.rpt w]
puts $out "stage $stage, mode $mode, $parasitics, ps"
puts $out [format "%-6s %-5s %9s %9s %9s %7s %11s %11s %7s" clock corner registers insertion minimum maximum port_regs worst_port limit]
set worst_lines {}
set class_lines {}
set setter_lines {}

# In the compact derivative the skew of clk must be set by functional registers, so
# SKEW_EXCLUDED names the synchronizers that may not be its earliest or latest.
set excluded [expr {[info exists ::env(SKEW_EXCLUDED)] ? $::env(SKEW_EXCLUDED) : {}}]
foreach clock {clk pclk} {
  if {![dict exists $latencies $clock]} continue
  set period [get_property [get_clocks $clock] period]
  set limit [expr {max(0.05 * $period, 30.0)}]
  set pins [dict get $latencies $clock]
  set by_name {}
  dict for {pin corners} $pins {
    dict set by_name [get_full_name $pin] $corners
  }
  foreach corner {slow fast} {
    set times {}
    set by_class {}
    dict for {name corners} $by_name {
      set time [expr {[dict get $corners $corner] * 1e12}]
      lappend times $time
      set class [expr {[dict exists $classes $name] ? [lindex [dict get $classes $name] 1] : "unclassified"}]
      dict lappend by_class $class $time
      if {[dict exists $port_registers $name]} {
        dict lappend by_class port $time
      }
    }
    dict for {name found} $classes {
      lassign $found port class
      if {$class eq "sram" && $port eq $clock} {
        dict lappend by_class sram [clock_pin_arrival $name $corner]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst 0.0
    set worst_pin ""
    set count 0
    dict for {pin ports} $port_registers {
      if {![dict exists $by_name $pin]} continue
      set match [dict get $by_name $pin]
      incr count
      set offset [expr {[dict get $match $corner] * 1e12 - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin "$pin ([lindex $ports 0])"
      }
    }
    if {!$count || abs($worst) > $limit} {
      set failed 1
    }

    # registers that set the skew
    set ordered [lsort -real -index 1 [lmap {name corners} $by_name {list $name [dict get $corners $corner]}]]
    foreach end {earliest latest} entry [list [lindex $ordered 0] [lindex $ordered end]] {
      lassign $entry name seconds
      set note ""
      foreach pattern $excluded {
        if {$clock eq "clk" && [string match $pattern $name]} {
          set note ", not a functional register"
          set failed 1
        }
      }
      lappend setter_lines [format "%s %s %s register %s %.1f%s" $clock $corner $end $name [expr {$seconds * 1e12}] $note]
    }
    puts $out [format "%-6s %-5s %9d %9.1f %9.1f %7.1f %11d %11.1f %7.1f" $clock $corner [llength $times] $mean \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $count $worst $limit]
    lappend worst_lines "$clock $corner worst port register $worst_pin"
    foreach class {ungated gated port sram unclassified} {
      if {![dict exists $by_class $class]} continue
      set values [dict get $by_class $class]
      lappend class_lines [format "%-6s %-5s %-12s %6d %9.1f %9.1f %9.1f %9.1f" $clock $corner $class [llength $values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
  }
}
puts $out ""
puts $out [join $worst_lines \n]
puts $out ""
puts $out [join $setter_lines \n]
puts $out ""
puts $out "insertion delay by branch class, ps"
puts $out [format "%-6s %-5s %-12s %6s %9s %9s %9s %9s" clock corner class sinks mean minimum maximum spread]
puts $out [join $class_lines \n]
puts $out [expr {$failed ? "FAIL" : "pass"}]
close $out
puts [exec cat $reports/${stage}_clocks_$mode.rpt]

report_clock_skew
exit $failed
