kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
size_ratio = 1.0
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_lane"
modes = ["func"]
period_ns = 8.6805
uncertainty_ns = [0.05, 0.2604]

[[timing.clock]]
name = "clk_ref"
modes = ["func"]
period_ns = 26.041
uncertainty_ns = [0.05, 0.7812]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[goal]]
figure = "die_area_um2"
max = 1640000
