#!/bin/bash
# Brocket-RDOQ equivalence jobs
#
# Usage: tools/eqcheck.sh rtl NETLIST HINTS_DIR WORK_DIR RTL_FILES...
#        tools/eqcheck.sh netlist GOLDEN_NETLIST NETLIST WORK_DIR
set -euo pipefail

kind=$1
shift
top=${EQUIV_TOP:-brocket_rdoq}
lanes=${LANES:?LANES is not set}
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-1800}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

case $kind in
    rtl)
        netlist=$(realpath "$1")
        hints=$(realpath "$2")
        work=$3
        shift 3
        rtl=$(realpath "$@")
        ;;
    netlist)
        golden=$(realpath "$1")
        netlist=$(realpath "$2")
        work=$3
        ;;
    *)
        echo "eqcheck: unknown job kind $kind"
        exit 4
        ;;
esac

# Run in the real folder
# eqcheck refuses paths through a symbolic link and inputs in its own folder,
# so the job runs in the resolved work folder with its inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/checker.log" "$work/result.txt"
mkdir -p "$work/in"
cd "$work"

# Collect the libraries
cells=$(ls $lib_dir/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF,SEQ}_{LVT,SLVT,RVT}_SS_nldm_*.lib* | grep -v 250407)
macros=$(ls $lib_dir/{fakeram_256x128,fakeram7_128x64,fakeregfile_64x64}.lib)
libraries=$(printf "'%s', " $cells $macros | sed 's/, $//')

# Copy a netlist with scan_out turned into an inner wire
# Fill, tap and decap cells are left out of the copy. They have no Liberty
# view, and the checker drops an instance of an unknown cell without failing,
# so the report is later required to show no dropped instance at all.
physical_cells='(?:FILLER|FILLERxp5|TAPCELL|TAPCELL_WITH_FILLER|DECAPx\w+)_ASAP7_75t_\w+'
copy_netlist() {
    if [ ! -s "$1" ]; then
        echo "eqcheck: $1 is missing or empty"
        exit 4
    fi
    PHYSICAL_CELLS=$physical_cells perl -ne '
        BEGIN { $cells = $ENV{PHYSICAL_CELLS}; $count = 0 }
        if (/^[ \t]*(?:$cells)[ \t]+\S+[ \t]*\(\s*\)[ \t]*;\s*$/o) { $count++; next }
        print;
        END { print STDERR "eqcheck: $count fill, tap and decap cells left out\n" }
    ' "$1" | perl -0777 -pe '
        s{^(module\s+\S+\s*\([^;]*?)\s*,\s*scan_out\b}{$1}m;
        s{^(\s*)output(\s*\[15:0\]\s*scan_out\s*;)}{$1wire$2}m;
    ' > "$2"
    if grep -q -E '^[ \t]*output[^;]*scan_out' "$2"; then
        echo "eqcheck: scan_out is still an output of $2"
        exit 4
    fi
}
echo "eqcheck: copying $netlist"
copy_netlist "$netlist" in/net.v

if [ "$kind" = rtl ]; then

    # Write the reference without the scan outputs
    echo "eqcheck: writing the reference of $top with LANES=$lanes"
    lib_args=()
    for lib in $cells $macros; do
        lib_args+=(--lib "$lib")
    done
    gatesyn ref --top "$top" -G "LANES=$lanes" --threads "$threads" "${lib_args[@]}" \
        --remove-port scan_out --findings in/findings.txt \
        -o in/ref.v $rtl
    if grep -q -E '^(stop|z)\b' in/findings.txt; then
        echo "eqcheck: the reference cannot be used:"
        grep -E '^(stop|z)\b' in/findings.txt
        exit 4
    fi

    # Let an x of the RTL take any value
    # An x that the RTL leaves (an out-of-range read, say) would otherwise have to be
    # matched by every value at once. The findings are printed, because each one
    # weakens the proof at that place.
    golden_x=free
    if grep -q -E '^(x|undriven|full_case|parallel_case)\b' in/findings.txt; then
        golden_x=dont_care
        echo "eqcheck: the RTL leaves these values open, so any value passes there:"
        grep -E '^(x|undriven|full_case|parallel_case)\b' in/findings.txt
    fi
    cp -r "$hints" in/hints

    # Write the job against the RTL
    # Registers are free because synthesis gates clocks and the hints say where.
    cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
clock_gates: as_enables
hints: ['in/hints']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

else

    echo "eqcheck: copying $golden"
    copy_netlist "$golden" in/golden.v

    # Write the job against the synthesized netlist
    # The layout keeps every register name, so registers are paired one to one.
    # The control rule is off because each flop of a scan chain gains a reader
    # (the next flop's SI), which the rule takes for a new pulse on a control
    # even with scan_en held low.
    cat > job.yaml <<EOF
input_paths: ['in/golden.v', 'in/net.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
registers: paired
clock: ['clk']
constants: {scan_en: 0}
control_rule: off
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

fi

# Prove
echo "eqcheck: proving $netlist"
set +e
eqcheck --config job.yaml 2>&1 | tee checker.log
status=${PIPESTATUS[0]}
set -e

# Judge the report
# Exit code 0 alone is not taken for a pass. The report must also give the
# verdict, compare every point it found and show no dropped instance.
set +e
python3 - "$status" > result.txt <<'PYTHON_END'
import json
import re
import sys

status = int(sys.argv[1])
verdict_line = ""
with open("checker.log", errors="replace") as log:
    for line in log:
        found = re.search(r"Verdict: (.*)", line)
        if found:
            verdict_line = found.group(1).strip()

report = None
problem = "no readable report.json"
try:
    with open("report.json") as file:
        report = json.load(file)
except (OSError, ValueError):
    pass

result = "failed"
lines = []
if report is not None:
    verdict = report.get("verdict")
    problem = f"exit code {status} with verdict {verdict}"
    comparison = report.get("comparison") or {}
    compared = comparison.get("compare_points_compared") or 0
    comparable = comparison.get("compare_points_comparable") or 0
    differences = comparison.get("differences_found") or 0
    dropped = (report.get("counted") or {}).get("instances_dropped")
    registers = report.get("registers") or {}
    resources = report.get("resources") or {}
    if status == 0 and verdict == "EQUIVALENT":
        if compared == 0 or compared != comparable:
            problem = f"{compared} of {comparable} compare points compared"
        elif dropped != [0, 0]:
            problem = f"instances dropped for want of a model (golden, candidate): {dropped}"
        else:
            result = "equal"
            lines.append(f"compare points proved: {compared}")
    elif status == 1 and verdict == "NOT-EQUIVALENT" and differences > 0:
        result = "not-equal"
        lines.append(f"compare points: {compared}, of which {differences} differ")
        lines.append(f"first difference: {report.get('why')}")
    elif status == 2:
        result = "undecided"
    if "paired" in registers:
        unpaired = registers.get("unpaired") or [0, 0]
        lines.append(f"registers paired: {registers['paired']}, "
                     f"unpaired: {unpaired[0]} golden, {unpaired[1]} candidate")
    if resources:
        lines.append(f"run time: {resources.get('wall_s', 0):.1f} s, "
                     f"peak memory {resources.get('peak_rss_mb')} MB")
if not verdict_line:
    result = "failed"
    problem = "the checker printed no verdict"

print(f"result: {result}")
if result == "failed":
    print(f"problem: {problem}")
for line in lines:
    print(line)
print(f"verdict: {verdict_line or 'none'}")
sys.exit({"equal": 0, "not-equal": 1, "undecided": 2}.get(result, status or 4))
PYTHON_END
judged=$?
set -e
sed 's/^/eqcheck: /' result.txt
exit $judged
