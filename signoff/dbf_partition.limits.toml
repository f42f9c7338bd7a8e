# dbf_partition limits
kind = "block"
kit = "ihp-sg13g2"
cells = 34000   # ceiling: the statement of work plans 17,000; about 28,500 as synthesized with one generator

[limits]
ir_drop_pct = 2.0   # partition share of the 3% static drop

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.299
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Outline at RTL freeze: a 3.1 mm strip at 53% start utilization
[[goal]]
figure = "die_area_um2"
max = 1665000
