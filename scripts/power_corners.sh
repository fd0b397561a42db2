#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

usage="usage: scripts/power_corners.sh LEVEL DATABASE"
level=${1:?$usage}
database=${2:?$usage}
export TMPDIR=/tmp
work=$(mktemp -d /tmp/power_corners.XXXXXX)
trap 'rm -rf "$work/design.odb" "$work"/*.spef "$work"/*.vcd "$work/build" "$work/flow"' EXIT

fail() {
    echo "FAIL $1"
    echo "power_corners: failed"
    exit 1
}

source scripts/power_traces.sh

# level settings
if [ ! -f "$database" ]; then
    fail "$level: database $database not found"
fi
digest=$(sha256sum <"$database" | cut -d' ' -f1)
if ! read_power_settings "$level"; then
    fail "$level: settings not read from designs/$level.json"
fi
config=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["flow"]["config"])' "designs/$level.json")
source scripts/kit_cells.sh

# the corners' libraries as the flow names them; the ASAP7 platform gives its
# typical corner as TC_NLDM_LIB_FILES
flow_variable() {
    make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$config" WORK_HOME="$work/flow" \
        RESULTS_DIR="$work/flow" LOG_DIR="$work/flow" REPORTS_DIR="$work/flow" OBJECTS_DIR="$work/flow" \
        "print-$1" 2>/dev/null | sed -n "s/^$1: *//p"
}
declare -A libraries
libraries[slow]=$(flow_variable SLOW_LIB_FILES)
libraries[fast]=$(flow_variable FAST_LIB_FILES)
libraries[typ]=$(flow_variable TYP_LIB_FILES)
if [ -z "${libraries[typ]}" ]; then
    libraries[typ]=$(flow_variable TC_NLDM_LIB_FILES)
fi
for corner in slow typ fast; do
    if [ -z "${libraries[$corner]}" ]; then
        fail "$level: no Liberty for the $corner corner in $config"
    fi
    for library in ${libraries[$corner]}; do
        if [ ! -f "$library" ]; then
            fail "$level: $library not found"
        fi
    done
done

# Sign-off takes IHP's wire capacitance at 1.12 and 0.88 times nominal at the
# slow and fast corners, because the kit's extraction rules hold one nominal
# corner. ASAP7 has one set of rules, which serves every corner.
declare -A wire_factors=([slow]=1 [typ]=1 [fast]=1)
if [ "$kit" = ihp-sg13g2 ]; then
    wire_factors=([slow]=1.12 [typ]=1 [fast]=0.88)
fi

# netlist, simulation and traces
if ! write_power_traces "$level" "$database" "$work"; then
    fail "$trace_fault"
fi
echo "SOURCE database $database"
echo "SOURCE database_sha256 $digest"
echo "SOURCE commit $(git describe --always --dirty --abbrev=7 2>/dev/null || echo unknown)"
echo "SOURCE workload_window $workload_window"
echo "SOURCE idle_window $idle_window"

# one openroad session for each corner, with only its own libraries loaded
for corner in slow typ fast; do
    first=${libraries[$corner]%% *}
    conditions=$(zcat -f "$first" | awk '$1 ~ /^nom_(voltage|temperature)$/ { gsub(/;/, ""); printf "%s %s ", $1, $3; if (++found == 2) exit }')
    echo "SOURCE corner_$corner ${first##*/} ${conditions}wire_factor ${wire_factors[$corner]}"
    DATABASE=$work/design.odb LIBERTY="${libraries[$corner]}" SDC=$sdc CORNER=$corner \
        WIRE_FACTOR=${wire_factors[$corner]} RCX_RULES=$FLOW_HOME/platforms/$kit/rcx_patterns.rules \
        SPEF=$work/$corner.spef SCOPE=power_trace/bench/dut WORKLOAD_VCD=$work/workload.vcd IDLE_VCD=$work/idle.vcd \
        timeout 3600 openroad -exit -no_splash -threads 2 scripts/corner_power.tcl >"$work/$corner.log" 2>&1
    status=$?
    grep -E '^(FIGURE|FAIL) ' "$work/$corner.log"
    if [ $status -ne 0 ] || grep -q '^FAIL ' "$work/$corner.log" \
            || [ "$(grep -c '^FIGURE ' "$work/$corner.log")" -ne 6 ]; then
        fail "$level $corner: power not reported (exit $status), see $work/$corner.log"
    fi
done

echo "power_corners: $level, 3 corners"
