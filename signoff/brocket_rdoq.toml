# Brocket-RDOQ sign-off configuration: the base revision

include = ["signoff/brocket_rdoq.limits.toml", "signoff/bump_sources.toml"]
design = "design.json"

[vars]
layout = "build/base_recovered/flow"

[files]
synth = "build/synth_fixed/brocket_rdoq.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Frame of release 1.1
# The layout is new, in release 1.1's outline, pins, macros, rows, taps and
# grid. The start holds 1.1's outline, rows and pins (flow/frame/); make
# base-recovered-compare checks macros, taps and grid against its listing.
[frozen]
start = "flow/frame/release_1_1.def"
keep = ["pins", "pin_order", "outline"]
reason = "the base revision is laid out from its RTL in release 1.1's frame, with its outline, pins and pin order"

# Own targets of the layout
# Release 1.1's ECO'd layout of this revision placed 69,750 cells, 6,542 of them
# hold cells, and drew 68.00 mW on the same workload; the bounds are those
# of the recovered layouts of release 1.5.
[[goal]]
figure = "placed_cells"
max = 67133

[[goal]]
figure = "power_mw"
max = 67.0

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
command = "make xprop"
says = "XPROP FAIL"

[[fault]]
name = "slvt_everywhere"
build = "bash tests/cases/slvt_everywhere.sh build/base_recovered/flow/6_final.def"
command = "python3 scripts/check_vt_share.py build/base_recovered/flow/6_final.def"
says = "FAIL"
needs = ["build/base_recovered/flow/6_final.def"]
