# Probe of the SRAM grid: rebuilds the power grid of a placed database with a variant of
# the top straps and of the SRAM grid's M7 straps, and writes OpenROAD's static drop at
# every supply pin. The figures compare grids with each other; they are not sign-off
# figures (runs/release_1_6.rst, "The change").
#
# PROBE_DB      placed database (place.odb), with the grid of its build
# PROBE_OUT     folder for VSS.csv and VDD.csv
# PROBE_TOP     offset of the first M8 and M9 strap pair (power_grid.tcl: 6.0)
# PROBE_SRAM_M7 {pitch offset} of M7 straps over each macro, or empty for none
#
# Activity: 0.05 at every input, the clocks at their periods. Macros: the power of the
# specification's assumption (2.5 mW for each fakeram_256x64, 4 mW for each
# fakeram_256x128) plus 3 mW for the Liberty's own, set on each instance. The platform's
# RC file has no M8 and M9, which the analysis needs, so both get 0.007 ohm per um.
source [file join [file dirname [info script]] .. flow common.tcl]

set out $::env(PROBE_OUT)
file mkdir $out
load_design $::env(PROBE_DB)

# the grid again, as power_grid.tcl builds it, with the variant
pdngen -ripup
pdngen -reset
set top $::env(PROBE_TOP)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 27.0 -offset $top
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 27.0 -offset $top
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
if {[llength $::env(PROBE_SRAM_M7)]} {
  lassign $::env(PROBE_SRAM_M7) pitch offset
  add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.096 -pitch $pitch -offset $offset
  add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid sram -layers {M7 M8}
}
pdngen

# power and static drop
set_layer_rc -layer M8 -resistance 7.0E-03 -capacitance 1.5E-01
set_layer_rc -layer M9 -resistance 7.0E-03 -capacitance 1.5E-01
estimate_parasitics -placement
set_power_activity -input -activity 0.05
foreach inst [get_cells -hierarchical *u_ram] {
  set assumed [expr {[get_property $inst ref_name] eq "fakeram_256x64" ? 0.0025 : 0.004}]
  set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$assumed + 0.003}] -corner slow
}
foreach net {VSS VDD} {
  analyze_power_grid -net $net -corner slow -source_type FULL -voltage_file $out/$net.csv
}
