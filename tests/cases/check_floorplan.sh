#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

level=${1:-tap_adapt_asap7}
case $level in
    tap_adapt_asap7) kit=asap7 layer_above=M8 ;;
    tap_adapt_sg13g2) kit=sg13g2 layer_above=TopMetal1 ;;
    *) echo "check_floorplan cases: unknown level $level"; exit 2 ;;
esac
results=${2:-build/$level/results}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=$(mktemp -d /tmp/check_floorplan.XXXXXX)
export TMPDIR=/tmp

run_check() {
    local config=$1 results=$2 name=$3
    timeout 900 make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$config" WORK_HOME="$work" \
        RESULTS_DIR="$results" LOG_DIR="$work/logs" REPORTS_DIR="$work/reports" OBJECTS_DIR="$work/objects" \
        NUM_CORES=2 run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM="$name" >"$work/$name.out" 2>&1
}

passed=0
failed=0

# each item must pass on the placed design and fail on the bad input
expect_failure() {
    local name=$1 status=$2
    shift 2
    local missing=()
    for item in "$@"; do
        if ! grep -Eq "^FAIL $item:" "$work/$name.out" || { [ "$item" != inputs ] && ! grep -Eq "^PASS $item:" "$work/placed.out"; }; then
            missing+=("$item")
        fi
    done
    if [ "$status" -ne 0 ] && [ ${#missing[@]} -eq 0 ] && grep -q "^check_floorplan: .* failed" "$work/$name.out"; then
        passed=$((passed + 1))
        echo "case $name: check failed as expected (exit $status)"
    else
        failed=$((failed + 1))
        echo "case $name: exit $status, not caught: ${missing[*]:-none}"
    fi
    grep -E "^FAIL |^check_floorplan:" "$work/$name.out" | sed 's/^/    /'
}

# snapshot of the placed design
mkdir -p "$work/placed"
if ! cp "$results/3_place.odb" "$results/3_place.sdc" "$work/placed/"; then
    echo "check_floorplan cases: no placed database for $level"
    exit 1
fi
run_check "flow/$kit/config.mk" "$work/placed" placed
echo "placed design: $(tail -n 1 "$work/placed.out")"

# missing database
mkdir -p "$work/empty"
run_check "flow/$kit/config.mk" "$work/empty" database
expect_failure database $? inputs

# signals allowed one layer higher in the flow settings
mkdir -p "$work/settings"
sed "s/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = $layer_above/" "flow/$kit/config.mk" >"$work/settings/config.mk"
cp "flow/$kit/floorplan_targets.tcl" "$work/settings/"
run_check "$work/settings/config.mk" "$work/placed" settings
expect_failure settings $? "routing layer setting"

# targets that the placed design misses
mkdir -p "$work/targets"
cp "flow/$kit/config.mk" "$work/targets/"
cat "flow/$kit/floorplan_targets.tcl" tests/cases/floorplan_wrong_targets.tcl >"$work/targets/floorplan_targets.tcl"
run_check "$work/targets/config.mk" "$work/placed" targets
expect_failure targets $? "die outline" "core utilization" "regions" "region lane_0 utilization" "west pins" \
    "pins without a side" "power strap top layer" "scan chain balance"

# pins, gradient cells and scan broken on a copy of the database
mkdir -p "$work/faults"
cp "$work/placed/3_place.sdc" "$work/faults/"
TARGETS="flow/$kit/floorplan_targets.tcl" PLACED_IN="$work/placed/3_place.odb" PLACED_OUT="$work/faults/3_place.odb" \
    timeout 900 openroad -exit -no_splash -threads 2 tests/cases/floorplan_faults.tcl >"$work/faults_edit.out" 2>&1
if [ ! -f "$work/faults/3_place.odb" ]; then
    echo "check_floorplan cases: the database edit failed, see $work/faults_edit.out"
    exit 1
fi
run_check "flow/$kit/config.mk" "$work/faults" faults
expect_failure faults $? "tap pins by lane row" "clock pins at the south middle" "signal pin layers" \
    "read multiplexers in the east band" "clock-gate test pins" "scan chain [0-6]" "scan coverage"

rm -f "$work"/*/3_place.odb
echo "check_floorplan cases on $level: $passed passed, $failed failed (logs in $work)"
[ $failed -eq 0 ]
