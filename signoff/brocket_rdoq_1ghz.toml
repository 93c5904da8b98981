# Brocket-RDOQ 1 GHz speed grade sign-off configuration

include = ["signoff/brocket_rdoq_1ghz.limits.toml", "signoff/bump_sources.toml"]
design = "designs/grade_1ghz.json"

[vars]
layout = "build/grade/flow"

[files]
synth = "build/grade/synth/brocket_rdoq.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Frame of release 1.1
# The grade is laid out in release 1.1's outline, pins, macros, rows and
# taps, with the base's grid on M8 and M9 (make grade-compare). The start
# holds 1.1's outline, rows, macros, taps and pins (flow/frame/).
[frozen]
start = "flow/frame/release_1_1.def"
keep = ["pins", "pin_order", "outline"]
reason = "the grade is laid out from its RTL in release 1.1's frame, with its outline, pins and pin order"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1ghz.sdc"]

# Port budgets that the specification sets as a share of the period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Macros, with behavioural models because the kit's are missing or have the wrong ports
[[macro]]
name = "fakeram_256x128"
model = ["rtl/sram_models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sram_models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sram_models/fakeregfile_64x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop but the synchronizer for a scan flop and stitches 16 chains after global placement, and the spare flops stay out of them, and scan_out is tied low in the RTL"

# Reset
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and enters only the two-flop synchronizer in rst_sync"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["shift"]
reason = "the synchronizer flops stay out of the scan chains, so shift leaves the two stages as in func"

# Clock gates
# Mutants that hold a lane's clock enable high change only clock power,
# which no port shows, so a bench of their own watches the gate cells.
[[extra_bench]]
top = "lane_clock_gate_tb"
files = ["tb/lane_clock_gate_tb.sv"]
plusargs = ["+seed=1"]

# Faults that the project's own checks must catch
[[fault]]
name = "flags_without_reset"
patch = "tests/cases/xprop_flag_reset.patch"
command = "make grade-xprop"
says = "XPROP FAIL"

[[fault]]
name = "slvt_everywhere"
build = "bash tests/cases/slvt_everywhere.sh build/grade/flow/6_final.def"
command = "python3 scripts/check_vt_share.py build/grade/flow/6_final.def"
says = "FAIL"
needs = ["build/grade/flow/6_final.def"]
