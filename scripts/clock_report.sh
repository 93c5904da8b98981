#!/usr/bin/env bash
# Clock tree report at every corner and mode

set -u -o pipefail

results=${FLOW_RESULTS:-build/flow}
work=${CLOCK_WORK:-build/checks/clock}
tool=${CLOCK_TOOL:-openroad}
jobs=${CLOCK_JOBS:-3}
corners=${CLOCK_CORNERS:-"SS TT FF"}
modes=${CLOCK_MODES:-"func shift"}

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_PLATFORM=${FLOW_PLATFORM:-$FLOW_HOME/platforms/asap7}
export CLOCK_DEF=${CLOCK_DEF:-$results/6_final.def}
export CLOCK_SPEF=${CLOCK_SPEF:-$results/6_final.spef}
export CLOCK_SDC_DIR=${CLOCK_SDC_DIR:-constraints}

# Check the inputs
command -v "$tool" > /dev/null || { echo "clock-report: FAIL $tool is not installed"; exit 1; }
for file in "$CLOCK_DEF" "$CLOCK_SPEF"; do
    [ -s "$file" ] || { echo "clock-report: FAIL $file is missing"; exit 1; }
done
for mode in $modes; do
    [ -s "$CLOCK_SDC_DIR/$mode.sdc" ] || { echo "clock-report: FAIL $CLOCK_SDC_DIR/$mode.sdc is missing"; exit 1; }
done
mkdir -p "$work"
if [ -n "${CLOCK_SLEW_LIMIT:-}" ]; then
    echo "clock-report: slew limit forced to $CLOCK_SLEW_LIMIT ps"
fi

# Run one session for each corner and mode
# Each session loads a single corner, so that no latency or slew is taken
# from another corner's libraries.
run_one() {
    local corner=$1 mode=$2
    local log="$work/${corner}_${mode}.log"
    echo "clock-report: $corner $mode started"
    CLOCK_CORNER=$corner CLOCK_MODE=$mode "$tool" -no_init -exit -threads 1 scripts/clock_report.tcl > "$log" 2>&1
    echo $? > "$work/${corner}_${mode}.status"
    echo "clock-report: $corner $mode finished with status $(cat "$work/${corner}_${mode}.status")"
}

for corner in $corners; do
    for mode in $modes; do
        rm -f "$work/${corner}_${mode}.status" "$work/${corner}_${mode}.log"
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        run_one "$corner" "$mode" &
    done
done
wait

# Collect the summaries
failed=0
for corner in $corners; do
    for mode in $modes; do
        log="$work/${corner}_${mode}.log"
        status=$(cat "$work/${corner}_${mode}.status" 2> /dev/null || echo missing)
        summary=$(grep '^clock-report ' "$log" 2> /dev/null | tail -n 1)
        if [ "$status" != 0 ] || [ -z "$summary" ] || [[ "$summary" != *" PASS" ]]; then
            failed=$((failed + 1))
            echo "clock-report: FAIL $corner $mode (status $status), see $log"
            grep -E 'Error|ERROR|over the limit' "$log" | head -5
        fi
        [ -n "$summary" ] && echo "$summary"
    done
done

if [ "$failed" -ne 0 ]; then
    echo "clock-report: FAIL $failed of $(( $(wc -w <<< "$corners") * $(wc -w <<< "$modes") )) runs"
    exit 1
fi
echo "clock-report: PASS"
