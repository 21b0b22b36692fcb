# hussar-mgm top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size of the top's own logic: twice the 16,000-cell estimate
cells = 32000

[limits]
# static drop, the top's share of 3% per rail (the tile has the rest)
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[timing]
# ring-to-core crossing and asynchronous resets: one core period
max_delay_ns = 9.8

# core clock: 102 MHz in function, 25 MHz during scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.8
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# configuration ring clock, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# west stream from the rectifier
[[timing.port]]
name = "in_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

# east stream to the post-filter
[[timing.port]]
name = "out_*"
modes = ["func", "shift"]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_2"
load_ff = 20

# configuration ring
[[timing.port]]
name = ["ring_in", "ring_shift", "ring_update", "ring_out"]
modes = ["func", "shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

# scan data: half the period of clk in either mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_2"
load_ff = 20

# clocks, resets and static test inputs
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# sustained run on 64-wide frames: one pixel per 3 cycles
[[goal]]
figure = "bench_cycles_per_pixel"
max = 3.0

# latency beyond the 2 lines + 2 pixel times of the window
[[goal]]
figure = "bench_latency_cycles"
max = 24

# fixed latency: every pixel of the sustained run alike
[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# outline fixed at RTL freeze: 4641.60 x 2347.38 um die
[[goal]]
figure = "die_area_um2"
max = 10895600
