proc fail {message} {
  puts stderr "slack_report: $message"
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

proc has_check {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      if {[regexp {setup|hold|recovery|removal} [[$edges next] role]]} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

set database [input_file REPORT_DB]
set parasitics [input_file REPORT_SPEF]
set corner [setting REPORT_CORNER]
if {$corner ni {SS TT FF}} {
  fail "REPORT_CORNER is $corner, not one of SS, TT, FF"
}
set mode [setting REPORT_MODE]
if {$mode ni {func shift}} {
  fail "REPORT_MODE is $mode, not func or shift"
}
set report [setting REPORT_OUT]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set constraints [file join [file dirname [file normalize [info script]]] .. constraints]
set sdc $constraints/ssbs_$mode.sdc
if {![file isfile $sdc]} {
  fail "no constraints $sdc"
}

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
# Tap and fill cells have no Liberty view in the kit. Any other cell without one stops
# the report.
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
read_sdc $sdc
set_propagated_clock [all_clocks]

# design figures, in ps
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]

# endpoint slacks
# The vertex slack of an endpoint is its worst slack over every path group, edge and
# clock, and INF where nothing constrains it. Unconstrained endpoints are sorted into
# output ports, pins with a timing check, and dead ends without one (dummy clock loads,
# unloaded outputs and inputs behind constants).
set endpoints [sta::endpoints]
if {![llength $endpoints]} {
  fail "no timing endpoints"
}
set limits {5 10 20 50}
foreach side {setup hold} {
  set constrained($side) 0
  set worst($side) ""
  set negative_sum($side) 0.0
  set free($side) {}
  foreach kind {port check dead_end} {
    set free_count($side,$kind) 0
  }
  foreach limit $limits {
    set within($side,$limit) 0
  }
}
foreach pin $endpoints {
  foreach {side property} {setup slack_max hold slack_min} {
    set slack [get_property $pin $property]
    if {$slack eq "INF" || ([string is double -strict $slack] && abs($slack) > 1e20)} {
      if {[$pin is_top_level_port]} {
        set kind port
        set label port
      } elseif {[has_check $pin]} {
        set kind check
        regsub {^.*/} [get_full_name $pin] {} terminal
        regsub {\[\d+\]$} $terminal {} terminal
        regsub {x[0-9p]+.*$|_[0-9]+x[0-9]+$} [get_property [$pin instance] ref_name] {} family
        set label $family/$terminal
      } else {
        set kind dead_end
        set label ""
      }
      incr free_count($side,$kind)
      if {$label ne ""} {
        dict incr free($side) $label
      }
      continue
    }
    if {![string is double -strict $slack]} {
      fail "endpoint [get_full_name $pin] has $property $slack"
    }
    incr constrained($side)
    if {$worst($side) eq "" || $slack < $worst($side)} {
      set worst($side) $slack
    }
    if {$slack < 0} {
      set negative_sum($side) [expr {$negative_sum($side) + $slack}]
    }
    foreach limit $limits {
      if {$slack < $limit} {
        incr within($side,$limit)
      }
    }
  }
}
foreach side {setup hold} {
  set unconstrained($side) [expr {$free_count($side,port) + $free_count($side,check) + $free_count($side,dead_end)}]
}

# The endpoint figures must give back the design's worst slack and TNS.
foreach {side wns tns} [list setup $setup_wns $setup_tns hold $hold_wns $hold_tns] {
  if {!$constrained($side)} {
    fail "no constrained $side endpoint"
  }
  if {abs($worst($side) - $wns) > 0.001 || abs($negative_sum($side) - $tns) > 0.001 * max(1.0, abs($tns))} {
    fail [format "%s endpoints give a worst slack of %.3f ps and a TNS of %.3f ps, the design %.3f and %.3f" \
      $side $worst($side) $negative_sum($side) $wns $tns]
  }
}

set out [open $report w]
puts $out "slack report, corner $corner, mode $mode, ps"
puts $out "database     $database"
puts $out "parasitics   $parasitics"
puts $out "constraints  $sdc"
puts $out "liberty      [join $libraries "\n             "]"
puts $out ""
puts $out "[llength $unannotated] drivers without parasitics, none of which drives a load."
puts $out "[llength $endpoints] endpoints"
puts $out ""
puts $out [format "%-6s %10s %10s %13s %11s %12s %12s %12s %12s" check wns tns constrained unconstrained \
  "below 5" "below 10" "below 20" "below 50"]
foreach {side wns tns} [list setup $setup_wns $setup_tns hold $hold_wns $hold_tns] {
  set line [format "%-6s %10.3f %10.3f %13d %11d" $side $wns $tns $constrained($side) $unconstrained($side)]
  foreach limit $limits {
    append line [format " %12d" $within($side,$limit)]
  }
  puts $out $line
}
puts $out ""
puts $out [format "%-13s %8s %8s %12s %9s" unconstrained all ports "with check" "dead end"]
foreach side {setup hold} {
  puts $out [format "%-13s %8d %8d %12d %9d" $side $unconstrained($side) $free_count($side,port) \
    $free_count($side,check) $free_count($side,dead_end)]
}
puts $out ""
puts $out "unconstrained pins with a timing check, by cell and pin"
foreach side {setup hold} {
  set counts {}
  dict for {label number} $free($side) {
    lappend counts [list $label $number]
  }
  set parts {}
  foreach entry [lsort -integer -decreasing -index 1 [lsort -index 0 $counts]] {
    lappend parts "[lindex $entry 0] [lindex $entry 1]"
  }
  puts $out "$side: [expr {[llength $parts] ? [join $parts {, }] : {none}}]"
}
puts $out ""
puts $out "worst setup path"
sta::redirect_string_begin
report_checks -path_delay max -format full_clock_expanded -digits 3
puts $out [string trimright [sta::redirect_string_end]]
puts $out ""
puts $out "worst hold path"
sta::redirect_string_begin
report_checks -path_delay min -format full_clock_expanded -digits 3
puts $out [string trimright [sta::redirect_string_end]]
puts $out ""

# REPORT_PATHS_TO, if set, lists endpoint pins whose worst setup path is
# printed too, with each pin's load and slew, to compare one path between
# two databases.
if {[info exists ::env(REPORT_PATHS_TO)] && $::env(REPORT_PATHS_TO) ne ""} {
  foreach name $::env(REPORT_PATHS_TO) {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      fail "REPORT_PATHS_TO names $name, which is no pin"
    }
    puts $out "setup path to $name"
    sta::redirect_string_begin
    report_checks -path_delay max -to $pin -fields {cap slew} -format full_clock_expanded -digits 3
    puts $out [string trimright [sta::redirect_string_end]]
    puts $out ""
  }
}

puts $out [format "setup_wns_ps %.3f" $setup_wns]
puts $out [format "setup_tns_ps %.3f" $setup_tns]
puts $out [format "hold_wns_ps %.3f" $hold_wns]
puts $out [format "hold_tns_ps %.3f" $hold_tns]
puts $out "endpoints [llength $endpoints]"
foreach side {setup hold} {
  puts $out "${side}_constrained $constrained($side)"
  puts $out "${side}_unconstrained $unconstrained($side)"
  puts $out "${side}_unconstrained_ports $free_count($side,port)"
  puts $out "${side}_unconstrained_checks $free_count($side,check)"
  puts $out "${side}_unconstrained_dead_ends $free_count($side,dead_end)"
  foreach limit $limits {
    puts $out "${side}_within_${limit}ps $within($side,$limit)"
  }
}
close $out
puts [exec cat $report]
