# Sitkan-TSF slice: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[power]
corner = "slow_1p08V_125C"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func_fast"]
period_ns = 8.3167
uncertainty_ns = [0.05, 0.2495]

[[timing.clock]]
name = "core_clk"
modes = ["func_slow"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.3743]

[[timing.clock]]
name = "core_clk"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk_bx3"
period_ns = 8.3167
uncertainty_ns = [0.05, 0.2495]

[[timing.clock]]
name = "clk_bx2"
period_ns = 12.475
uncertainty_ns = [0.05, 0.3743]

[[timing.clock]]
name = "pclk"
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "scan_clk"
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "hit_*"
modes = ["func_fast"]
input_ns = [0.2, 3.33]

[[timing.port]]
name = "hit_*"
modes = ["func_slow"]
input_ns = [0.2, 5.0]

[[timing.port]]
name = "seg_*"
modes = ["func_fast"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "err_*"
modes = ["func_fast"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "seg_*"
modes = ["func_slow"]
output_ns = [0.0, 6.24]

[[timing.port]]
name = "err_*"
modes = ["func_slow"]
output_ns = [0.0, 6.24]

[[timing.port]]
name = "apb_*"
modes = ["func_fast", "func_slow"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "scan_*"
input_ns = [0.2, 16.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.2, 16.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_event_cycles"
max = 24

[[goal]]
figure = "bench_min_latency_cycles"
min = 72

[[goal]]
figure = "bench_max_latency_cycles"
max = 72

# Outline frozen with the RTL: 1.6:1 at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 4375300
