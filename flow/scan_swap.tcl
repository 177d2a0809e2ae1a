source [file join [file dirname [info script]] common.tcl]

# The constraints are read after the swap, since they name the registers.
read_db $run/grid.odb
flow_settings
set block [ord::get_db_block]
set db [ord::get_db]

# Flops of the synchronizers and reset synchronizers stay plain and off the chains.
set synchronizers [module_paths $run/synth.v ssbs*_synchronizer*]
proc in_synchronizer {name} {
  foreach path $::synchronizers {
    if {[string first $path/ $name] == 0} {
      return 1
    }
  }
  return 0
}

# swap DFFHQN for SDFH of the same drive and Vt
# scan_replace does not handle this library, and swapMaster needs equal pin lists,
# so each flop is rebuilt under its own name with its nets and fence group.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive library]} {
    continue
  }
  if {[in_synchronizer $name]} {
    lappend kept $name
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$library] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr swapped
}
global_connect

# flops that the swap leaves alone
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]
      && [$inst getName] ni $kept} {
    lappend other "[$inst getName] [$master getName]"
  }
}

set out [open $reports/scan_swap.rpt w]
puts $out "swapped to SDFH        $swapped"
puts $out "synchronizer flops     [llength $kept]"
foreach name $kept {
  puts $out "  $name"
}
puts $out "other sequential cells [llength $other]"
foreach line $other {
  puts $out "  $line"
}
close $out
puts [exec head -3 $reports/scan_swap.rpt]

read_sdc $::env(FLOW_SDC)
report_stage scan
write_db $run/scan.odb
