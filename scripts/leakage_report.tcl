proc fail {message} {
  puts stderr "leakage_report: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path]} {
    fail "$name names $path, which does not exist"
  }
  return $path
}

proc has_sinks {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  return 0
}

set database [input_file REPORT_DB]
set parasitics [input_file REPORT_SPEF]
set activity [input_file REPORT_ACTIVITY]
set corner [setting REPORT_CORNER]
if {$corner ni {SS TT FF}} {
  fail "REPORT_CORNER is $corner, not one of SS, TT, FF"
}
set report [setting REPORT_OUT]
set table [expr {[info exists ::env(REPORT_TSV)] ? $::env(REPORT_TSV) : ""}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set constraints [file join [file dirname [file normalize [info script]]] .. constraints]

# liberty at one corner
# The kit holds two identical SIMPLE RVT FF files (211120 and 250407) under one library
# name. Only the newest file of each group is read, so that no cell is defined twice.
set libraries {}
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]]
    if {![llength $files]} {
      fail "no $group $flavour Liberty for $corner in $platform/lib/NLDM"
    }
    lappend libraries [lindex $files end]
  }
}
# The SRAM Liberty is a typical view only, so every corner reads the same file.
foreach macro {fakeram_256x128 fakeram_256x64} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach file $libraries {
  if {![file isfile $file]} {
    fail "no Liberty file $file"
  }
  read_liberty $file
}

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}

# Tap and fill cells have no Liberty view in the kit, so they are counted without
# leakage. Any other cell without one stops the report.
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] ne "NULL"} continue
  set db_inst [sta::sta_to_db_inst $inst]
  if {[[$db_inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER}} {
    fail "no Liberty for [[$db_inst getMaster] getName] (instance [$db_inst getName]) at $corner"
  }
}

# parasitics
# A driver without parasitics is accepted only when its net has no sink.
read_spef $parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set unannotated {}
set partial -1
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> listed]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial
  } elseif {$section eq "unannotated" && [string trim $line] ne ""} {
    lappend unannotated [string trim $line]
  }
}
if {$partial < 0 || ![info exists listed] || $listed != [llength $unannotated]} {
  fail "cannot read the parasitic annotation report:\n$annotation"
}
if {$partial > 0} {
  fail "$partial drivers are partially annotated by $parasitics"
}
foreach name $unannotated {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [[sta::sta_to_db_pin $pin] getNet]
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fail "unannotated driver $name is neither a pin nor a port"
    }
    set net [$bterm getNet]
  }
  if {[has_sinks $net]} {
    fail "$name drives a load but has no parasitics in $parasitics"
  }
}

# constraints
# The port budgets refer to the mean register clock arrival, which needs the
# parasitics of the tree, so the SDC is read after the SPEF.
set ::clock_tree_built 1
read_sdc $constraints/ssbs_func.sdc
set_propagated_clock [all_clocks]

# SRAM outputs
# OpenSTA starts the activity only at ports and at Liberty registers, and the fakeram
# model has no register group, so the read data and the logic it feeds would keep no
# activity, no power and a leakage of zero, whatever the file sets. The SRAM outputs are
# cut from their nets in this session, which makes each read data load a start point
# that takes the file's activity. The database is never written back.
set cut_outputs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
      incr cut_outputs
    }
  }
}

# workload activity
# The activity file fills ::so::activity without creating the namespace.
namespace eval ::so {}
source $activity

# Every connected pin must take its activity from the file, or from its clock on the
# clock network. Anything else is a default guess, and the power would be too.
set pins 0
set guessed {}
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
  incr pins
  if {[lindex [get_property $pin activity] 2] ni {user clock}} {
    lappend guessed [get_full_name $pin]
  }
}
foreach port [get_ports -filter "direction == input" *] {
  incr pins
  if {[lindex [get_property $port activity] 2] ni {user clock}} {
    lappend guessed [get_full_name $port]
  }
}
if {[llength $guessed]} {
  fail "$activity sets no activity on [llength $guessed] of $pins pins, first [lrange $guessed 0 4]"
}

# design power
sta::redirect_string_begin
report_power -digits 8
set power_text [sta::redirect_string_end]
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_text -> internal switching leakage total]} {
  fail "no total line in report_power:\n$power_text"
}
if {!($leakage > 0) || !($total > 0)} {
  fail "report_power gives no power:\n$power_text"
}
set group_leakage 0.0
foreach group {Sequential Combinational Clock Macro Pad} {
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)" $power_text -> group_watts]} {
    fail "no $group line in report_power:\n$power_text"
  }
  set group_leakage [expr {$group_leakage + $group_watts}]
}

# clock tree
# Every buffer, inverter and clock gate reached from the clock ports. Dummy loads,
# whose outputs drive nothing, are part of it.
set tree {}
set seen {}
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no clock port $port in $database"
  }
  set pending [list [$bterm getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set output [$inst findITerm GCLK]
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        set output [$inst getFirstOutput]
      } else {
        continue
      }
      set next [$output getNet]
      dict set tree [$inst getName] [expr {![has_sinks $next]}]
      if {$next ne "NULL"} {
        lappend pending $next
      }
    }
  }
}
if {![dict size $tree]} {
  fail "no clock tree below clk and pclk"
}

set registers {}
foreach inst [all_registers -cells] {
  set db_inst [sta::sta_to_db_inst $inst]
  if {![[$db_inst getMaster] isBlock]} {
    dict set registers [$db_inst getName] 1
  }
}

# leakage of every instance
set classes {clock_tree registers hold_buffers physical other_logic sram_macros}
set flavours {RVT LVT SLVT macro}
foreach class $classes {
  foreach flavour $flavours {
    set count($class,$flavour) 0
    set watts($class,$flavour) 0.0
  }
}
set physical {}
set dummy_loads 0
set instance_sum 0.0
set scene [sta::cmd_scene]
if {$table ne ""} {
  set rows [open $table w]
  puts $rows "instance\tcell\tflavour\tclass\tleakage_w"
}
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  set cell [$master getName]
  set type [$master getType]
  set name [$db_inst getName]

  if {[$inst liberty_cell] eq "NULL"} {
    dict incr physical [dict get {CORE_WELLTAP tap CORE_SPACER fill} $type]
    continue
  }

  if {[$master isBlock]} {
    set flavour macro
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> suffix]} {
    set flavour [dict get {R RVT L LVT SL SLVT} $suffix]
  } else {
    fail "$name is a $cell, which has no threshold flavour"
  }

  if {[$master isBlock]} {
    set class sram_macros
  } elseif {[dict exists $tree $name]} {
    set class clock_tree
    incr dummy_loads [dict get $tree $name]
  } elseif {[dict exists $registers $name]} {
    set class registers
  } elseif {[regexp {^hold\d+$} $name]} {
    set class hold_buffers
  } elseif {$type in {CORE_TIEHIGH CORE_TIELOW}} {
    set class physical
    dict incr physical tie
  } else {
    set class other_logic
  }

  set leakage_w [lindex [sta::instance_power $inst $scene] 2]
  incr count($class,$flavour)
  set watts($class,$flavour) [expr {$watts($class,$flavour) + $leakage_w}]
  set instance_sum [expr {$instance_sum + $leakage_w}]
  if {$table ne ""} {
    puts $rows [join [list [string map {\\ {}} $name] $cell $flavour $class $leakage_w] \t]
  }
}
if {$table ne ""} {
  close $rows
}

# The instances must add up to the groups of report_power within 1e-4. OpenSTA sums
# the groups in single precision, so over 66,000 instances they can differ from the
# instances' sum by some 1e-5 of the total (3.0e-8 of 2.13 mW at SS in the compact
# build), and its total line from its groups by some 3e-8 W.
if {abs($instance_sum - $group_leakage) > 1e-4 * $group_leakage} {
  fail [format "instance leakage adds up to %.8g W, the groups of report_power to %.8g W" $instance_sum $group_leakage]
}

# sums
foreach class $classes {
  set cells($class) 0
  set class_watts($class) 0.0
  foreach flavour $flavours {
    incr cells($class) $count($class,$flavour)
    set class_watts($class) [expr {$class_watts($class) + $watts($class,$flavour)}]
  }
}
foreach flavour $flavours {
  set cells($flavour) 0
  set flavour_watts($flavour) 0.0
  foreach class $classes {
    incr cells($flavour) $count($class,$flavour)
    set flavour_watts($flavour) [expr {$flavour_watts($flavour) + $watts($class,$flavour)}]
  }
}
set stdcell_watts [expr {$flavour_watts(RVT) + $flavour_watts(LVT) + $flavour_watts(SLVT)}]
if {!($flavour_watts(macro) > 0) || !($stdcell_watts > 0)} {
  fail "no leakage for the standard cells or the SRAM macros"
}

set out [open $report w]
puts $out "leakage report, corner $corner, mode func"
puts $out "database    $database"
puts $out "parasitics  $parasitics"
puts $out "activity    $activity"
puts $out "liberty     [join $libraries "\n            "]"
puts $out ""
puts $out "The SRAM leakage is that of the typical Liberty view at every corner."
puts $out "[llength $unannotated] drivers without parasitics, none of which drives a load."
puts $out "$pins pins, each with activity from the file or from its clock."
puts $out "$cut_outputs SRAM outputs cut from their nets, so that the read data takes the file's activity."
puts $out "The switching power of the read data nets is left out."
puts $out [format "Leakage of the instances %.6f mW, of the report_power groups %.6f mW, of its total line %.6f mW." \
  [expr {$instance_sum * 1e3}] [expr {$group_leakage * 1e3}] [expr {$leakage * 1e3}]]
puts $out ""
puts $out [string trimright $power_text]
puts $out ""
puts $out [format "%-20s %10s" power mW]
foreach {label value} [list total $total internal $internal switching $switching leakage $leakage] {
  puts $out [format "%-20s %10.4f" $label [expr {$value * 1e3}]]
}
puts $out ""
puts $out "leakage by class and flavour, count and mW"
set line [format "%-14s" class]
foreach flavour $flavours {
  append line [format " %8s %10s" $flavour mW]
}
append line [format " %8s %10s" all mW]
puts $out $line
foreach class $classes {
  set line [format "%-14s" $class]
  foreach flavour $flavours {
    if {$count($class,$flavour)} {
      append line [format " %8d %10.4g" $count($class,$flavour) [expr {$watts($class,$flavour) * 1e3}]]
    } else {
      append line [format " %8d %10s" 0 -]
    }
  }
  append line [format " %8d %10.4g" $cells($class) [expr {$class_watts($class) * 1e3}]]
  puts $out $line
}
set line [format "%-14s" all]
foreach flavour $flavours {
  if {$cells($flavour)} {
    append line [format " %8d %10.4g" $cells($flavour) [expr {$flavour_watts($flavour) * 1e3}]]
  } else {
    append line [format " %8d %10s" 0 -]
  }
}
append line [format " %8d %10.4g" [expr {$cells(RVT) + $cells(LVT) + $cells(SLVT) + $cells(macro)}] [expr {$instance_sum * 1e3}]]
puts $out $line
puts $out ""
puts $out [format "standard cells without the macros: %.5f mW" [expr {$stdcell_watts * 1e3}]]
puts $out "clock tree: buffers, inverters and clock gates below clk and pclk, $dummy_loads of them dummy loads"
puts $out "registers: flip-flops and latches outside the clock tree"
puts $out "hold buffers: instances named hold<n>, which hold repair inserts"
set kinds {}
dict for {kind number} $physical {
  lappend kinds "$number $kind"
}
puts $out "physical: [join $kinds {, }]. Tap and fill cells have no Liberty view and"
puts $out "no leakage, so the table counts the tie cells only."
puts $out ""

puts $out [format "power_mw_total %.6g" [expr {$total * 1e3}]]
puts $out [format "power_mw_internal %.6g" [expr {$internal * 1e3}]]
puts $out [format "power_mw_switching %.6g" [expr {$switching * 1e3}]]
puts $out [format "power_mw_leakage %.6g" [expr {$leakage * 1e3}]]
puts $out [format "leakage_mw_total %.6g" [expr {$instance_sum * 1e3}]]
puts $out [format "leakage_mw_stdcell %.6g" [expr {$stdcell_watts * 1e3}]]
puts $out [format "leakage_mw_macro %.6g" [expr {$flavour_watts(macro) * 1e3}]]
foreach flavour {RVT LVT SLVT} {
  puts $out [format "leakage_mw_[string tolower $flavour] %.6g" [expr {$flavour_watts($flavour) * 1e3}]]
  puts $out "cells_[string tolower $flavour] $cells($flavour)"
}
puts $out "cells_macro $cells(macro)"
foreach class $classes {
  puts $out [format "leakage_mw_$class %.6g" [expr {$class_watts($class) * 1e3}]]
  puts $out "cells_$class $cells($class)"
  if {$class eq "sram_macros"} continue
  foreach flavour {RVT LVT SLVT} {
    puts $out [format "leakage_mw_${class}_[string tolower $flavour] %.6g" [expr {$watts($class,$flavour) * 1e3}]]
  }
}
dict for {kind number} $physical {
  puts $out "cells_physical_$kind $number"
}
puts $out "cells_dummy_clock_loads $dummy_loads"
close $out
puts [exec cat $report]
