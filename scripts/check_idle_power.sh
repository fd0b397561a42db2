#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

usage="usage: scripts/check_idle_power.sh LEVEL DATABASE [TARGETS]"
level=${1:?$usage}
database=${2:?$usage}
targets=${3:-scripts/targets.tcl}
export TMPDIR=/tmp
work=$(mktemp -d /tmp/check_idle_power.XXXXXX)
trap 'rm -rf "$work/design.odb" "$work/design.spef" "$work"/*.vcd "$work/build"' EXIT
passed=0
failed=0

item() {
    if [ "$1" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    echo "$1 $2"
}

finish() {
    echo "check_idle_power: $passed passed, $failed failed"
    if [ $failed -gt 0 ] || [ $passed -eq 0 ]; then
        exit 1
    fi
    exit 0
}

source scripts/power_traces.sh

# level settings
if ! read_power_settings "$level"; then
    item FAIL "$level: settings not read from designs/$level.json"
    finish
fi
if [ ! -f "$targets" ]; then
    item FAIL "$level: targets $targets not found"
    finish
fi
source scripts/kit_cells.sh

# netlist, simulation and traces
if ! write_power_traces "$level" "$database" "$work"; then
    item FAIL "$trace_fault"
    finish
fi

# gated share and power at the typical corner
DATABASE=$work/design.odb LIBERTY="$typical_libraries" SDC=$sdc TARGETS=$targets GATE_PATTERN=$gate_pattern \
    SET_RC=$FLOW_HOME/platforms/$kit/setRC.tcl RCX_RULES=$FLOW_HOME/platforms/$kit/rcx_patterns.rules SPEF=$work/design.spef \
    SCOPE=power_trace/bench/dut WORKLOAD_VCD=$work/workload.vcd IDLE_VCD=$work/idle.vcd \
    WORKLOAD_WINDOW="$workload_window" IDLE_WINDOW="$idle_window" \
    timeout 3600 openroad -exit -no_splash -threads 1 scripts/idle_power.tcl >"$work/power.log" 2>&1
grep -E '^(PASS|FAIL) ' "$work/power.log"
passed=$((passed + $(grep -c '^PASS ' "$work/power.log")))
failed=$((failed + $(grep -c '^FAIL ' "$work/power.log")))
if ! grep -q '^check_idle_power:' "$work/power.log"; then
    item FAIL "$level: openroad ended early, see $work/power.log"
fi

finish
