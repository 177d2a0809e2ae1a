# Times one output at a sequence of loads in one OpenSTA session, to show how the
# output net's SPEF parasitics fare when set_load changes after timing has run.
#
#   VIEW_DIR=build/ssbs/views VIEW_CORNER=SS VIEW_MODE=func PROBE_PORT='status_hypothesis[0]' \
#   PROBE_LOADS='10 92.16 1.44 46.08' PROBE_REREAD=0 sta -no_init -exit scripts/set_load_probe.tcl
#
# With PROBE_REREAD=1 the port nets' SPEF (scripts/port_spef.py) is read again after
# each change, as flow/views.tcl and scripts/model_arcs.tcl do. Each line gives the
# load, the maximum delay from the clock to the pin, the capacitance that the path
# report gives at the port buffer, and the wire delay from it to the pin. Run it once
# for each load alone for the figures of a session started at that load.
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set suffix [string tolower $corner]
set port $::env(PROBE_PORT)
set loads $::env(PROBE_LOADS)
set reread $::env(PROBE_REREAD)

suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $views/ssbs.v
link_design ssbs
read_spef $views/ssbs_$suffix.spef
suppress_msg 1521
read_sdc $views/ssbs_$::env(VIEW_MODE)_${suffix}_model.sdc
if {$reread} {
  set port_spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] set_load_probe_ports_[pid].spef]
  exec [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}] \
    [file join [file dirname [file normalize [info script]]] port_spef.py] $views/ssbs_$suffix.spef $port_spef
}

foreach load $loads {
  set_load -pin_load $load [get_ports $port]
  if {$reread} {
    read_spef $port_spef
  }
  set end [lindex [find_timing_paths -rise_to [get_ports $port] -path_delay max] 0]
  if {$end eq ""} {
    error "no path to $port"
  }
  set arrival [expr {[$end data_arrival_time] * 1e12}]
  sta::redirect_string_begin
  report_checks -rise_to [get_ports $port] -path_delay max -fields {cap} -digits 3
  set report [sta::redirect_string_end]
  set cap ""
  set driver ""
  set wire ""
  foreach line [split $report \n] {
    if {[regexp {^\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+[\^v] (\S+) \(} $line -> c delay time pin]} {
      set cap $c
      set driver $time
    } elseif {[regexp {^\s*([\d.]+)\s+([\d.]+)\s+[\^v] \S+ \(out\)} $line -> delay time]} {
      set wire $delay
    }
  }
  if {$cap eq "" || $wire eq ""} {
    error "unparsed path report:\n$report"
  }
  puts [format "load %7.2f fF  arrival %8.3f ps  buffer load %7.3f fF  wire %6.3f ps" $load $arrival $cap $wire]
}
