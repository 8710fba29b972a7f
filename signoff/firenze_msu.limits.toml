# Firenze-MSU targets, from the specification
kind = "block"
kit = "asap7"

# planned 48,000 cells; ceiling at twice that
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# estimate for each macro, used for power and IR
[power]
macro_mw.fakeregfile_128x64 = 2.0

# clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# clocks, scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# records in
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# credits
[[timing.port]]
name = ["credit_*"]
modes = ["func"]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# records out
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# APB, against pclk
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# clocks, resets, test and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# every port in scan shift, against the 10 ns shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# outline at RTL freeze: 52% starting utilization at 1.25:1 gives a 175.500 x 140.400 um core
# and a 179.820 x 144.720 um die (26,023.6 um2)
[[goal]]
figure = "die_area_um2"
min = 26000
max = 26050

# throughput, from the bench's workload run; rate_ties is the lowest over its tie phases
[[goal]]
figure = "bench_rate_noties"
min = 0.998

[[goal]]
figure = "bench_rate_ties"
min = 0.8

# each tie phase holds its tie share just under one decision in 32
[[goal]]
figure = "bench_tie_share_min"
min = 0.028

[[goal]]
figure = "bench_tie_share_max"
max = 0.0312
