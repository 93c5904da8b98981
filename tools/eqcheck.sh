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
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cd "$work"

# Collect the libraries
cells=$(ls $lib_dir/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF,SEQ}_{LVT,SLVT,RVT}_SS_nldm_*.lib* | grep -v 250407)
macros=$(ls $lib_dir/{fakeram_256x128,fakeram7_128x64,fakeregfile_64x64}.lib)
libraries=$(printf "'%s', " $cells $macros | sed 's/, $//')

# Copy a netlist with scan_out turned into an inner wire
strip_scan_out() {
    perl -0777 -pe '
        s{^(module\s+\S+\s*\([^;]*?)\s*,\s*scan_out\b}{$1}m;
        s{^(\s*)output(\s*\[15:0\]\s*scan_out\s*;)}{$1wire$2}m;
    ' "$1" > "$2"
    if grep -q -E '^[ \t]*output[^;]*scan_out' "$2"; then
        echo "eqcheck: scan_out is still an output of $2"
        exit 4
    fi
}
echo "eqcheck: copying $netlist"
strip_scan_out "$netlist" in/net.v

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

    strip_scan_out "$golden" in/golden.v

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
eqcheck --config job.yaml
status=$?
set -e
case $status in
    0) echo "eqcheck: equivalent" ;;
    1) echo "eqcheck: NOT equivalent, see $work/report.json" ;;
    2) echo "eqcheck: no answer within ${budget} s" ;;
    *) echo "eqcheck: the job could not run (exit $status)" ;;
esac
exit $status
