# Llanfyllin-SSBS compact derivative, flat ASAP7 block: the specification's limits
# of release 1.4's function in the derivative's square slot

kind = "block"
kit = "asap7"

# size ceiling: the planned 50,000 placed cells, doubled because synthesis settings
# alone move the count by half; the trial synthesis at 2 segments gave 69,426
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power assumed for static IR
[power]
macro_mw = { fakeram_256x64 = 2.5, fakeram_256x128 = 4.0 }

[timing]
max_delay_ns = 0.8138

# functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.100]

# scan shift mode, both clock ports at the tester's 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# resource element input from the FFT, west edge
[[timing.port]]
name = ["s_axis_re_*"]
modes = ["func"]
input_ns = [0.0, 0.325]
output_ns = [0.0, 0.325]

# polar decoder interface, east edge
[[timing.port]]
name = ["m_axis_llr_*", "crc_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# status and interrupt, north edge
[[timing.port]]
name = ["status_*", "irq"]
modes = ["func"]
output_ns = [0.0, 0.400]

# APB4, north edge
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# every port in shift mode, against the tester's clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drive and load of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_candidate_cycles"
max = 450

[[goal]]
figure = "bench_decision_cycles"
max = 26

# outline of the compact derivative: the slot is a square of at most 160 um x 160 um
# (a die of 25,600 um2, 14.5% below the 29,948 um2 of releases 1.0 to 1.4)
[[goal]]
figure = "die_width_um"
max = 160.0

[[goal]]
figure = "die_height_um"
max = 160.0
