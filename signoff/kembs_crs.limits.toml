# Kembs-CRS sign-off limits, from the specification

kind = "block"
kit = "asap7"

# about 51,000 placed cells; twice that as the ceiling
cells = 102000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 3 mW for each macro, accessed every cycle
[power.macro_mw]
fakeram_256x64 = 3.0
fakeram7_128x64 = 3.0
fakeram7_256x32 = 3.0

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# scan shift and scan capture, both on the 100 MHz scan clock
[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# APB clock, asynchronous to the core
[[timing.clock]]
name = ["apb_pclk"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.033]

# front-end draw port, a distant neighbor
[[timing.port]]
name = ["draw_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# prepass port, adjacent
[[timing.port]]
name = ["pp_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# attribute fetch
[[timing.port]]
name = ["af_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# APB, against apb_pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# test ports, and every port in scan shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# throughput, from the workload run
[[goal]]
figure = "bench_prims_per_cycle"
min = 3.9

[[goal]]
figure = "bench_culled_prims_per_cycle"
min = 127.0

# outline fixed at RTL freeze: core 288.36 x 144.18 um for 56% utilization,
# die 290.52 x 146.34 um
[[goal]]
figure = "die_area_um2"
max = 42515.0
