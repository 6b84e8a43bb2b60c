kind = "block"
kit = "asap7"
cells = 48000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.035]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[goal]]
figure = "bench_gsamples_per_s"
min = 0.8

[[goal]]
figure = "die_area_um2"
max = 6050
