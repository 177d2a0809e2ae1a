# Counts the endpoints that OpenSTA leaves unconstrained when a stage's database is
# timed as flow/report_timing.tcl times it, in one mode, and how many of them are scan
# inputs (SI) of the scan flops.
# Usage: PLATFORM_DIR=... RUN_DIR=<scratch> NUM_CORES=n DB=<stage>.odb MODE=func|shift
#        openroad -no_init -exit scripts/unconstrained_probe.tcl
# Not part of the flow; its figures are quoted in runs/release_1_2.rst.
source [file join [file dirname [info script]] .. flow common.tcl]
read_db $::env(DB)
read_sdc [file join [file dirname [info script]] .. constraints ssbs_$::env(MODE).sdc]
flow_settings
estimate_parasitics -placement
set log [file join $::env(RUN_DIR) unconstrained_$::env(MODE).txt]
check_setup -verbose -unconstrained_endpoints > $log
set listed 0
set si 0
set fh [open $log]
while {[gets $fh line] >= 0} {
  if {[string match "  *" $line]} {
    incr listed
    if {[string match "*/SI" [string trim $line]]} {
      incr si
    }
  }
}
close $fh
set text [exec cat $log]
if {[regexp {There are (\d+) unconstrained endpoints} $text -> count]} {
  if {$count != $listed} {
    puts stderr "unconstrained_probe: $count endpoints announced, $listed listed in $log"
    exit 1
  }
} elseif {$listed != 0} {
  puts stderr "unconstrained_probe: $listed endpoints listed without a count in $log"
  exit 1
}
puts "mode $::env(MODE): unconstrained endpoints $listed, of them SI pins $si, SI pins in the design [llength [get_pins -hierarchical */SI]]"
