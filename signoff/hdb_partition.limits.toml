kind = "block"
kit = "ihp-sg13g2"
cells = 44000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 4.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.1875]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[goal]]
figure = "die_area_um2"
max = 1181200
