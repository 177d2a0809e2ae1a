set constraints [file dirname [file normalize [info script]]]
source $constraints/ssbs_clocks.sdc

# scan_en is left free, so shift paths behind the clock gates are timed and get hold repair
source $constraints/ssbs_boundary.sdc
source $constraints/ssbs_interfaces.sdc

# crossings
# They keep the functional bound of one core period. Their hold is checked as in
# shift mode, where both clocks come from the tester with aligned edges, so that the
# flow repairs it. Only the synchronizers' first stages keep no hold check, as there.
set_max_delay 813.8 -ignore_clock_latency -from [all_registers -clock pclk] -to [all_registers -clock clk]
set_max_delay 813.8 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock pclk]
set_false_path -hold -to [get_pins -hierarchical */first_stage*/D]

# scan ports with their shift budgets
# Their setup belongs to shift mode at 10 ns, where sign-off checks it, and cannot be
# met within the core period, so the flow checks only their hold.
set scan_inputs [get_ports -filter "direction == input" scan_*]
set_input_delay {*}$core -max 4000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 4000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
set_false_path -setup -from $scan_inputs
set_false_path -setup -to [get_ports scan_out*]
