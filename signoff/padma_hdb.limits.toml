kind = "block"
kit = "ihp-sg13g2"
cells = 72000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 4.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.1875]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [3.3, 3.3]
against = "pin"

[[timing.port]]
name = "seed_*"
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "road_*"
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[goal]]
figure = "die_area_um2"
max = 6720200

[[goal]]
figure = "bench_steps_per_kcycle"
min = 400

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 10
