# core clock, ten times the sample rate
create_clock -name clk -period 813.8 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb clock, asynchronous to clk
create_clock -name pclk -period 4000 [get_ports pclk]
set_clock_uncertainty -setup 100 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]
