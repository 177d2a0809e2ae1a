source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# resource element input, west edge
set re_inputs [get_ports -filter "direction == input" s_axis_re_*]
set_input_delay {*}$core -max 325 $re_inputs
set_input_delay {*}$core -min 0 $re_inputs
set_output_delay {*}$core -max 325 [get_ports s_axis_re_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_re_tready]

# polar decoder, east edge
set decoder_inputs [get_ports -filter "direction == input" {m_axis_llr_* crc_*}]
set decoder_outputs [get_ports -filter "direction == output" {m_axis_llr_* crc_*}]
set_input_delay {*}$core -max 530 $decoder_inputs
set_input_delay {*}$core -min 0 $decoder_inputs
set_output_delay {*}$core -max 530 $decoder_outputs
set_output_delay {*}$core -min 0 $decoder_outputs

# status and interrupt, north edge
set_output_delay {*}$core -max 400 [get_ports status_*]
set_output_delay {*}$core -min 0 [get_ports status_*]
set_output_delay {*}$apb -max 400 [get_ports irq]
set_output_delay {*}$apb -min 0 [get_ports irq]

# apb, north edge
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max 1800 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 1800 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs
