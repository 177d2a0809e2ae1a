set constraints [file dirname [file normalize [info script]]]
source $constraints/ssbs_clocks.sdc

# Functional mode holds scan_en low, so every flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

source $constraints/ssbs_boundary.sdc
source $constraints/ssbs_interfaces.sdc
source $constraints/ssbs_crossings.sdc

# The scan ports carry nothing while scan_en is low, and shift mode times them against
# the tester. Here they are bounded like asynchronous pins, to one core period, with no
# hold check, because some chains start on pclk flops and end on clk flops.
set_max_delay 813.8 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 813.8 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
