# Brocket-RDOQ 1 GHz speed grade: limits, from the specification's targets with the faster core clock

kind = "block"
kit = "asap7"

# planned size about 50,000 cells at four lanes; this is the ceiling
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# SRAM power counted for static IR drop: the specification's figures at 900 MHz, scaled by 1.111 to 1 GHz
[power]
macro_mw = { fakeram_256x128 = 3.333, fakeram7_128x64 = 0.889, fakeregfile_64x64 = 0.667 }

# core clock of the 1 GHz grade, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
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

# the base revision's outline: 152.496 x 213.840 um, 1.4:1
[[goal]]
figure = "die_area_um2"
max = 32610
