kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "lookup_clk"
modes = ["func"]
period_ns = 0.7692
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "lookup_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]

[[timing.port]]
name = "key*"
modes = ["func"]
input_ns = [0.0, 0.305]

[[timing.port]]
name = "res*"
modes = ["func"]
output_ns = [0.0, 0.383]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.984

[[goal]]
figure = "bench_max_latency_max_cycles"
max = 116

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_max_cycles - bench_min_latency_min_cycles"
max = 0

[[goal]]
figure = "die_area_um2"
max = 363976
