# Brocket-RDOQ four-lane derivative: limits, from the specification's targets

kind = "block"
kit = "asap7"

# about 74,000 cells at four lanes; this is the ceiling
cells = 150000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# SRAM power counted for static IR drop, twelve macros
[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_128x64 = 0.8, fakeregfile_64x64 = 0.6 }

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# coefficient bus from the transform block
[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

# level bus to the entropy coder
[[timing.port]]
name = "lvl_*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

# cost bus to mode decision
[[timing.port]]
name = "cost_*"
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]

# drivers and loads of every port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# sustained throughput on 32x32 TUs, coefficients per cycle per lane
[[goal]]
figure = "bench_lane_throughput"
min = 0.9

# outline frozen on the first synthesis at four lanes (74,277 cells, 12 macros):
# 176.256 x 246.240 um, 51% utilization, 1.4:1, long edge west
[[goal]]
figure = "die_area_um2"
max = 43402
