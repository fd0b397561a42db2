#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

usage="usage: scripts/read_views.sh LEVEL [VIEWS]"
level=${1:?$usage}
views=$(realpath -m "${2:-build/$level/views}")
case $level in
    tap_adapt_asap7) kit=asap7 ;;
    tap_adapt_sg13g2) kit=sg13g2 ;;
    *) echo "read_views: unknown level $level"; exit 2 ;;
esac
flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=$(mktemp -d /tmp/read_views.XXXXXX)
export TMPDIR=/tmp
passed=0
failed=0

pass() {
    echo "PASS $1"
    passed=$((passed + 1))
}

fail() {
    echo "FAIL $1"
    failed=$((failed + 1))
}

# kit files as the flow names them; a calling make's flags stay out
flow_setting() {
    env -u MAKEFLAGS -u MAKELEVEL make --no-print-directory -f "$flow_home/Makefile" \
        DESIGN_CONFIG="flow/$kit/config.mk" WORK_HOME="$work" RESULTS_DIR="$work/results" LOG_DIR="$work/logs" \
        REPORTS_DIR="$work/reports" OBJECTS_DIR="$work/objects" "print-$1" 2>/dev/null | sed -n "s/^$1: //p"
}
export TECH_LEF=$(flow_setting TECH_LEF)
export CELL_LEFS="$(flow_setting SC_LEF) $(flow_setting ADDITIONAL_LEFS)"
export SLOW_LIBERTY=$(flow_setting SLOW_LIB_FILES)
export FAST_LIBERTY=$(flow_setting FAST_LIB_FILES)
export TARGETS=flow/$kit/floorplan_targets.tcl
export VIEW_DIR=$views
for setting in TECH_LEF CELL_LEFS SLOW_LIBERTY FAST_LIBERTY; do
    if [ -z "${!setting// /}" ]; then
        fail "kit: the flow gives no $setting for $kit"
    fi
done

# files
missing=()
for view in tap_adapt.gds tap_adapt.lef tap_adapt_slow.lib tap_adapt_typ.lib tap_adapt_fast.lib tap_adapt.v \
        tap_adapt_pg.v tap_adapt.spef tap_adapt_func.sdc tap_adapt_shift.sdc; do
    [ -s "$views/$view" ] || missing+=("$view")
done
if [ ${#missing[@]} -eq 0 ]; then
    pass "files: every view in $views"
else
    fail "files: ${missing[*]} missing or empty in $views"
fi

# one session a check; a check whose views are missing fails unread
was_read=()
not_read=("tap_adapt.gds (the sign-off command runs DRC and LVS on the routed GDS)" "LVS of tap_adapt_pg.v")
session() {
    local check=$1 what=$2 tool=$3
    shift 3
    local view
    for view in "$@"; do
        if [[ " ${missing[*]} " == *" $view "* ]]; then
            fail "$check: not read, $view is missing"
            not_read+=("$what ($view missing)")
            return
        fi
    done
    VIEW_CHECK=$check timeout 1800 $tool -exit -no_splash -threads 2 scripts/read_views.tcl >"$work/$check.log" 2>&1
    local status=$?
    local line
    while IFS= read -r line; do
        case $line in
            PASS*) pass "${line#PASS }" ;;
            FAIL*) fail "${line#FAIL }" ;;
        esac
    done < <(grep -E '^(PASS|FAIL) ' "$work/$check.log")

    # messages from reading the views, after the kit's own
    local messages=$(sed -n '/^read_views: kit read$/,$p' "$work/$check.log" |
        grep -E '^(\[WARNING|\[ERROR|Warning|Error)')
    if [ -n "$messages" ]; then
        local count=$(echo "$messages" | wc -l) first=$(echo "$messages" | head -n 1)
        fail "$check messages: $count from reading the views, the first: $first"
    fi
    if [ $status -ne 0 ] || ! grep -q "^read_views $check: done" "$work/$check.log"; then
        fail "$check: $tool ended early (exit $status): $(grep -E '^(\[ERROR|Error)' "$work/$check.log" | tail -n 1)"
        not_read+=("$what ($tool ended early)")
    else
        was_read+=("$what, in $tool")
    fi
}

session abstract "LEF abstract and Liberty of each corner" openroad tap_adapt.lef tap_adapt.v tap_adapt_func.sdc \
    tap_adapt_slow.lib tap_adapt_typ.lib tap_adapt_fast.lib
session power "netlist with power pins, against the abstract" openroad tap_adapt.lef tap_adapt_pg.v
session func "netlist, SPEF and func SDC at the kit's slow and fast corners" sta tap_adapt.v tap_adapt.spef \
    tap_adapt_func.sdc
session shift "netlist, SPEF and shift SDC at the kit's slow and fast corners" sta tap_adapt.v tap_adapt.spef \
    tap_adapt_shift.sdc

echo "read:"
printf '    %s\n' "${was_read[@]:-none}"
echo "not read:"
printf '    %s\n' "${not_read[@]}"
echo "read_views $level: $passed passed, $failed failed (logs in $work)"
[ $failed -eq 0 ]
