#!/usr/bin/env bash
# Runs the landing checks: the sign-off command's function checks on both
# levels and on the code-range and compute-reset ECO configurations, the spare
# distance check on its test cases, both levels through
# placement, the early sign-off run on each
# placed database, and the project's own floorplan and lane-count checks.
set -u
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

record() {
    local name=$1 status=$2
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name (exit $status, log $logs/$name.log)"
        tail -n 20 "$logs/$name.log"
    fi
}

# placement of both levels and the function checks side by side
make place LEVEL=tap_adapt_asap7 NUM_CORES=6 >"$logs/place_asap7.log" 2>&1 &
place_asap7=$!
make place LEVEL=tap_adapt_sg13g2 NUM_CORES=4 >"$logs/place_sg13g2.log" 2>&1 &
place_sg13g2=$!

make function LEVEL=tap_adapt_asap7 NUM_CORES=4 >"$logs/function_asap7.log" 2>&1
record function_asap7 $?
make function LEVEL=tap_adapt_sg13g2 NUM_CORES=4 >"$logs/function_sg13g2.log" 2>&1
record function_sg13g2 $?
# release 1.2: the code-range ECO's patched RTL, model and bench
make code-range-function LEVEL=tap_adapt_asap7 NUM_CORES=4 >"$logs/function_asap7_code_range.log" 2>&1
record function_asap7_code_range $?
make code-range-function LEVEL=tap_adapt_sg13g2 NUM_CORES=4 >"$logs/function_sg13g2_code_range.log" 2>&1
record function_sg13g2_code_range $?
# release 1.3: the compute-reset ECO's patched RTL, model and bench, side by
# side
make core-reset-copy >"$logs/core_reset_copy.log" 2>&1
record core_reset_copy $?
make core-reset-function LEVEL=tap_adapt_asap7 NUM_CORES=4 >"$logs/function_asap7_core_reset.log" 2>&1 &
core_reset_asap7=$!
make core-reset-function LEVEL=tap_adapt_sg13g2 NUM_CORES=4 >"$logs/function_sg13g2_core_reset.log" 2>&1
record function_sg13g2_core_reset $?
wait $core_reset_asap7
record function_asap7_core_reset $?

# the spare distance check on a layout that meets its bound and on one that
# does not
python3 scripts/spare_distance.py --bound 31 --kinds nand2,flop tests/cases/spare_distance_good.txt \
    >"$logs/spare_distance.log" 2>&1
status=$?
if [ $status -eq 0 ] && ! python3 scripts/spare_distance.py --bound 31 --kinds nand2,flop,gate \
        tests/cases/spare_distance_bad.txt >>"$logs/spare_distance.log" 2>&1; then
    grep -q '^FAIL gate: no spare of this kind' "$logs/spare_distance.log" && \
        grep -q '^FAIL flop: 1 spares' "$logs/spare_distance.log"
    status=$?
else
    status=1
fi
record spare_distance $status
scripts/check_lanes.sh >"$logs/check_lanes.log" 2>&1
record check_lanes $?

wait $place_sg13g2
record place_sg13g2 $?
# the thread count is part of each stage's hash, so it stays the placement's
for level in tap_adapt_sg13g2 tap_adapt_asap7; do
    short=${level#tap_adapt_}
    cores=4
    if [ "$short" = asap7 ]; then
        cores=6
        wait $place_asap7
        record place_asap7 $?
    fi
    make early LEVEL=$level NUM_CORES=$cores >"$logs/early_$short.log" 2>&1
    record early_$short $?
    make check-floorplan LEVEL=$level NUM_CORES=$cores >"$logs/floorplan_$short.log" 2>&1
    record floorplan_$short $?
done

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
