kind = "block"
kit = "ihp-sg13g2"
cells = 200000

[limits]
# 2% per rail at 1.25 times the measured full-load power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 7.843
uncertainty_ns = [0.05, 0.235]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.235]

[[timing.clock]]
name = "test_clk*"
modes = ["shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.235]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.235]

[[timing.port]]
name = "in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rpt_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["func", "mbist"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Each stream may peak at 80 Mb/s, and four streams a lane: 16 streams at LANES = 4
[[goal]]
figure = "bench_es_mbps"
min = 1280

# Outline fixed at RTL freeze: 2445.12 x 1848.42 um, 62% utilization at first placement
[[goal]]
figure = "die_area_um2"
max = 4519700
