# hussar-mgm aggregation tile: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size of one tile: twice the 16,000-cell estimate
cells = 32000

[limits]
# static drop, the tile's share of 3% per rail (the top has the rest)
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "Metal5"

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

# outline fixed at RTL freeze: 773.76 x 495.18 um die
[[goal]]
figure = "die_area_um2"
max = 383151
