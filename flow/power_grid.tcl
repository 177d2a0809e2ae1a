source [file join [file dirname [info script]] common.tcl]

read_db $run/floorplan.odb

# the configuration's plan, for the M7 straps over the SRAM macros
source [expr {[info exists ::env(FLOW_PLAN)] ? $::env(FLOW_PLAN) : [file join [file dirname [info script]] plans release.tcl]}]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, rails on M1 and M2, straps from M5 up, block pins on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 27.0 -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 27.0 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays break the V6 and V8 spacing rules (45 nm and 57 nm between
# cuts), so the cut pitch is given for both.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# Each macro has its supply rails on M4 under its own M5 straps, which reach the
# core grid's M6 straps above it.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Where the plan asks for them, M7 straps over each macro, at {pitch offset} from the
# macro's west edge, take the macro's current from the core grid's M6 straps straight up
# to the M8 straps. Without them it flows along M6 to the nearest core M7 strap, which
# may lie beyond the macro's edge, since the core M7 pitch of 21.6 um exceeds the
# macros' width of 16.72 um.
if {[llength $plan(sram_m7_straps)]} {
  lassign $plan(sram_m7_straps) pitch offset
  add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.096 -pitch $pitch -offset $offset
  add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid sram -layers {M7 M8}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $run/grid.odb
