# Configuration, start requests and the apb reset cross from pclk registers into clk
# registers through two-flop synchronizers or as data held stable under a handshake.
# Each path is bounded to one core period so that the data settles before the
# handshake that qualifies it, and hold is cut because the clocks are asynchronous.
set_max_delay 813.8 -ignore_clock_latency -from [all_registers -clock pclk] -to [all_registers -clock clk]
set_false_path -hold -from [all_registers -clock pclk] -to [all_registers -clock clk]

# Result records, their requests, the busy flag and the core reset cross from clk
# registers into pclk registers the same way, with the same bound for the same reason.
set_max_delay 813.8 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock pclk]
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock pclk]
