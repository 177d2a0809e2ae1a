source [file join $::env(ROOT) flow common.tcl]

# one cell of the worst func path at SS sent to RVT, written as a recovered database
read_db $::env(BREAK_INPUT)
source [file join $::env(ROOT) flow rvt.tcl]
flow_settings
read_spef -corner slow $::env(BREAK_SPEF)
read_spef -corner fast $::env(BREAK_SPEF)
set ::clock_tree_built 1
read_sdc [file join $::env(ROOT) constraints ssbs_func.sdc]
set_propagated_clock [all_clocks]

set path_end ""
foreach candidate [find_timing_paths -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1] {
  if {$path_end eq "" || [$candidate slack] < [$path_end slack]} {
    set path_end $candidate
  }
}
set victim ""
foreach pin [[$path_end path] pins] {
  if {[sta::is_clock $pin] || ![$pin is_driver]} continue
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL"} continue
  set master [[$inst getMaster] getName]
  if {[regsub {_(L|SL)$} $master _R twin] && [[ord::get_db] findMaster $twin] ne "NULL"} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  error "no LVT or SLVT cell on the worst path"
}
$victim swapMaster [[ord::get_db] findMaster $twin]
write_db $::env(BREAK_OUTPUT)
set output [open $::env(BREAK_SWAPS) a]
puts $output [list [$victim getName] $twin]
close $output
puts [format "edited guard_breach: %s from %s to %s on a path of %.1f ps" [$victim getName] $master $twin \
  [sta::time_sta_ui [$path_end slack]]]
