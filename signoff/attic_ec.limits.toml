kind = "block"
kit = "asap7"
cells = 24000

[timing]
max_delay_ns = 1.25

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.68]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_gsamples_per_s"
min = 12.8

[[goal]]
figure = "bench_latency_cycles"
max = 4

[[goal]]
figure = "die_area_um2"
max = 147000
