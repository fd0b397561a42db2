#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

usage="usage: scripts/check_scan_shift.sh LEVEL DATABASE [NETLIST]"
level=${1:?$usage}
database=${2:?$usage}
netlist=${3:-}
export TMPDIR=/tmp
work=$(mktemp -d /tmp/check_scan_shift.XXXXXX)
trap 'rm -rf "$work/design.odb" "$work/build"' EXIT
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
    echo "check_scan_shift: $passed passed, $failed failed"
    if [ $failed -gt 0 ] || [ $passed -eq 0 ]; then
        exit 1
    fi
    exit 0
}

# kit and shift period of the level; an ECO level has its start level's limits
base=${level%_code_range}
base=${base%_core_reset}
if ! read -r kit period < <(python3 -c '
import json, sys, tomllib
kit = json.load(open(sys.argv[1]))["platform"]
clocks = tomllib.load(open(sys.argv[2], "rb"))["timing"]["clock"]
print(kit, [clock["period_ns"] for clock in clocks if "shift" in clock.get("modes", [])][0])
' "designs/$level.json" "signoff/$base.limits.toml"); then
    item FAIL "$level: kit or shift period not read"
    finish
fi
source scripts/kit_cells.sh

# chains from the database, and the netlist unless one is given
if ! cp "$database" "$work/design.odb"; then
    item FAIL "$level: database $database not read"
    finish
fi
DATABASE=$work/design.odb LIBERTY="$typical_libraries" SCAN_DATA_PIN=$scan_data_pin CHAINS=$work/chains.txt \
    OUTSIDE=$work/outside.txt GATE_PATTERN=$gate_pattern timeout 900 openroad -exit -no_splash -threads 1 scripts/scan_chains.tcl >"$work/chains.log" 2>&1
if [ -z "$netlist" ]; then
    netlist=$work/netlist.v
    DATABASE=$work/design.odb NETLIST=$netlist timeout 900 openroad -exit -no_splash -threads 1 \
        scripts/write_netlist.tcl >"$work/netlist.log" 2>&1
fi
if [ ! -s "$work/chains.txt" ] || [ ! -f "$work/outside.txt" ] || [ ! -s "$netlist" ]; then
    item FAIL "$level: chains or netlist not written, see $work/chains.log and $work/netlist.log"
    finish
fi

chain_arguments=""
while read -r chain fields; do
    if [[ $fields == error:* ]]; then
        item FAIL "scan chain $chain: ${fields#error: }"
    else
        read -r length inversions _ <<<"$fields"
        if [ "$length" -gt 0 ]; then
            chain_arguments="$chain_arguments +length$chain=$length +inversions$chain=$inversions"
        else
            item FAIL "scan chain $chain: no flops between scan_in[$chain] and scan_out[$chain]"
        fi
    fi
done <"$work/chains.txt"
if [ "$(wc -l <"$work/chains.txt")" -ne 8 ]; then
    item FAIL "$level: $(wc -l <"$work/chains.txt") of 8 chains traced, see $work/chains.log"
fi

# flops outside the chains: the synchronisers' first stages, the reset
# synchronisers (asynchronous clear, no scan twin), the flops of an ECO with
# an asynchronous clear named in ASYNC_FLOPS and the spare flops named in
# SPARE_FLOPS; any other is an unscanned flop
expected=('*_sync/first_stage*' 'u_clk_reset/*' 'u_pclk_reset/*' 'u_pclk_core_reset/*')
set -f
async_flops=(${ASYNC_FLOPS:-})
set +f
spare_flops=${SPARE_FLOPS:-}
plain=0
asyncs=0
spares=0
unexpected=()
while read -r name master; do
    if [ -n "$spare_flops" ] && [[ $name == $spare_flops ]]; then
        spares=$((spares + 1))
        continue
    fi
    known=0
    for pattern in "${async_flops[@]}"; do
        if [[ $name == $pattern ]]; then
            known=1
            break
        fi
    done
    if [ $known = 1 ]; then
        asyncs=$((asyncs + 1))
        continue
    fi
    for pattern in "${expected[@]}"; do
        if [[ $name == $pattern ]]; then
            known=1
            break
        fi
    done
    if [ $known = 1 ]; then
        plain=$((plain + 1))
    else
        unexpected+=("$name ($master)")
    fi
done <"$work/outside.txt"
counts="$plain synchroniser and reset flops, $spares spare flops${spare_flops:+ ($spare_flops)}"
if [ ${#async_flops[@]} -gt 0 ]; then
    counts="$counts, $asyncs asynchronous ECO flops (${async_flops[*]})"
    if [ $asyncs -ne ${#async_flops[@]} ]; then
        unexpected+=("none for some of ${async_flops[*]}")
    fi
fi
if [ ${#unexpected[@]} -eq 0 ]; then
    item PASS "flops outside the chains: $counts"
else
    item FAIL "flops outside the chains: ${#unexpected[@]} unscanned or missing, such as ${unexpected[0]}; $counts"
fi

# the netlist in Verilator, from a random state
if ! write_cell_models "$netlist" "$work/cells.v" >"$work/cells.log" 2>&1; then
    item FAIL "$level: cell models not written, see $work/cells.log"
    finish
fi
if ! timeout 1800 verilator --binary --timing -j 4 --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
        --top-module scan_shift_tb -Mdir "$work/build" scripts/scan_shift_tb.sv "$netlist" "$work/cells.v" \
        >"$work/build.log" 2>&1; then
    item FAIL "$level: Verilator build failed, see $work/build.log"
    finish
fi
timeout 900 "$work/build/Vscan_shift_tb" +period_ns="$period" $chain_arguments +verilator+rand+reset+2 +verilator+seed+7 \
    >"$work/shift.log" 2>&1
grep -E '^(PASS|FAIL) ' "$work/shift.log"
passed=$((passed + $(grep -c '^PASS ' "$work/shift.log")))
failed=$((failed + $(grep -c '^FAIL ' "$work/shift.log")))
if ! grep -q '^RESULT ' "$work/shift.log"; then
    item FAIL "$level: simulation ended early, see $work/shift.log"
fi

finish
