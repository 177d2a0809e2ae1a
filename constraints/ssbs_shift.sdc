set constraints [file dirname [file normalize [info script]]]

# both clocks from the tester, timed together
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 100 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Shift mode holds scan_en high, so every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source $constraints/ssbs_boundary.sdc

# every port 4 ns in and out, against its own clock
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set core_ports [get_ports {s_axis_re_* m_axis_llr_* crc_* status_* scan_*}]
set apb_ports [get_ports {apb_* irq}]
foreach {reference ports} [list $core $core_ports $apb $apb_ports] {
  set inputs [get_ports -filter "direction == input" $ports]
  set outputs [get_ports -filter "direction == output" $ports]
  set_input_delay {*}$reference -max 4000 $inputs
  set_input_delay {*}$reference -min 0 $inputs
  set_output_delay {*}$reference -max 4000 $outputs
  set_output_delay {*}$reference -min 0 $outputs
}

# The first stage of each two-flop synchronizer samples the other clock's data in this
# mode too. It keeps the bound of the functional crossings and no hold check, because
# its value is resynchronized and never shifted.
set synchronizer_inputs [get_pins -hierarchical */first_stage*/D]
set_max_delay 813.8 -ignore_clock_latency -to $synchronizer_inputs
set_false_path -hold -to $synchronizer_inputs
