kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "lookup_clk"
modes = ["func"]
period_ns = 0.7692
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "lookup_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[goal]]
figure = "die_area_um2"
max = 27286
