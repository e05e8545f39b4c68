# Lane tile: the specification's limits for the hardened partition
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline fixed at RTL freeze: 96.120 x 91.530 um
[[goal]]
figure = "die_area_um2"
max = 8800
