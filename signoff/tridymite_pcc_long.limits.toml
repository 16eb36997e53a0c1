kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
size_ratio = 1.0
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 8.6805
uncertainty_ns = [0.05, 0.2604]

[[timing.clock]]
name = "clk_lane*"
modes = ["func"]
period_ns = 8.6805
uncertainty_ns = [0.05, 0.2604]

[[timing.clock]]
name = "clk_ref"
modes = ["func"]
period_ns = 26.041
uncertainty_ns = [0.05, 0.7812]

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
name = "lane*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[goal]]
figure = "bench_cycles_per_sample"
max = 12.0

[[goal]]
figure = "bench_restart_latency_samples"
max = 16

[[goal]]
figure = "bench_restarts_per_lane"
min = 20

[[goal]]
figure = "die_area_um2"
max = 8700000
