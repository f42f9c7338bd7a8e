# dbf_top limits
kind = "block"
kit = "ihp-sg13g2"
cells = 26000   # ceiling: the statement of work plans 13,000; about 22,300 as synthesized

[limits]
ir_drop_pct = 1.0   # top share of the 3% static drop

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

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

[[timing.port]]
name = ["beam_*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["elem_*"]
modes = ["func"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 18.0]

[[goal]]
figure = "bench_element_msps"
min = 68.5

[[goal]]
figure = "bench_max_latency_cycles"
max = 291

# Outline at RTL freeze: four stacked strips, 2:1, keep-out in the south-east
[[goal]]
figure = "die_area_um2"
max = 10740000
