kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 3.556
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "bench_accumulate_cycles"
max = 8200

[[goal]]
figure = "bench_search_cycles"
max = 16400

# Outline at RTL freeze: the 1:2 core at 52% utilization with its margin
[[goal]]
figure = "die_area_um2"
max = 10351
