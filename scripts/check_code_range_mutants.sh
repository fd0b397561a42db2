#!/usr/bin/env bash
# Hand mutants of the code clamp (release 1.2) against the patched bench.
# Each mutant is one edit of the clamp in the patched copy of the update unit;
# the codes and dither run, which drives every code to both rails, must fail
# on each, except the mutants listed as equivalent, which must pass. total is
# an integer, so "< -63" and "<= -64" are one condition, and likewise the
# other equivalent edits.
set -u
cd "$(dirname "$0")/.."

jobs=${1:-4}
copy=build/code_range
work=$(mktemp -d /tmp/check_code_range_mutants.XXXXXX)
export TMPDIR=/tmp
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
    echo "check_code_range_mutants: $passed passed, $failed failed (work in $work)"
    [ $failed -eq 0 ] && [ $passed -gt 0 ]
    exit $?
}

# name, kind (caught or equivalent), sed expression on the clamp
mutants=(
    "upper_ge63 equivalent s/if (total > 8'sd63) begin/if (total >= 8'sd63) begin/"
    "upper_gt62 equivalent s/if (total > 8'sd63) begin/if (total > 8'sd62) begin/"
    "upper_gt64 caught s/if (total > 8'sd63) begin/if (total > 8'sd64) begin/"
    "upper_gt61 caught s/if (total > 8'sd63) begin/if (total > 8'sd61) begin/"
    "upper_lt caught s/if (total > 8'sd63) begin/if (total < 8'sd63) begin/"
    "upper_never caught s/if (total > 8'sd63) begin/if (1'b0) begin/"
    "upper_value62 caught s/return 7'sd63;/return 7'sd62;/"
    "upper_value_negative caught s/return 7'sd63;/return -7'sd63;/"
    "upper_value_wrap caught s/return 7'sd63;/return total[6:0];/"
    "lower_le63 equivalent s/if (total < -8'sd63) begin/if (total <= -8'sd63) begin/"
    "lower_lt62 equivalent s/if (total < -8'sd63) begin/if (total < -8'sd62) begin/"
    "lower_lt64 caught s/if (total < -8'sd63) begin/if (total < -8'sd64) begin/"
    "lower_le64 equivalent s/if (total < -8'sd63) begin/if (total <= -8'sd64) begin/"
    "lower_lt61 caught s/if (total < -8'sd63) begin/if (total < -8'sd61) begin/"
    "lower_gt caught s/if (total < -8'sd63) begin/if (total > -8'sd63) begin/"
    "lower_never caught s/if (total < -8'sd63) begin/if (1'b0) begin/"
    "lower_value64 caught s/return -7'sd63;/return -7'sd64;/"
    "lower_value62 caught s/return -7'sd63;/return -7'sd62;/"
    "lower_value_positive caught s/return -7'sd63;/return 7'sd63;/"
    "lower_value_wrap caught s/return -7'sd63;/return total[6:0];/"
    "released_clamp caught s/if (total < -8'sd63) begin/if (total < -8'sd64) begin/;s/return -7'sd63;/return -7'sd64;/"
)

if [ ! -f "$copy/rtl/tap_adapt_update.sv" ]; then
    item FAIL "patched copy: $copy/rtl/tap_adapt_update.sv missing (make code-range-copy)"
    finish
fi
for entry in "${mutants[@]}"; do
    read -r name kind expression <<<"$entry"
    mkdir -p "$work/$name"
    sed "$expression" "$copy/rtl/tap_adapt_update.sv" >"$work/$name/tap_adapt_update.sv"
    if cmp -s "$copy/rtl/tap_adapt_update.sv" "$work/$name/tap_adapt_update.sv"; then
        item FAIL "$name: the edit matched nothing in the clamp"
    fi
done
mkdir -p "$work/original"
cp "$copy/rtl/tap_adapt_update.sv" "$work/original/"

# the clock gate's cell, as a latch and an AND
cat >"$work/icg.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic open_q;
  always_latch if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
EOF

sources=""
for file in reset_sync sync_2ff tap_adapt tap_adapt_apb tap_adapt_config tap_adapt_gradient_bank \
        tap_adapt_handshake tap_adapt_history tap_adapt_input tap_adapt_lane tap_adapt_segment_select \
        tap_adapt_sequencer; do
    sources="$sources $copy/rtl/$file.sv"
done
sources="$sources $copy/rtl/asap7/clock_gate.sv $work/icg.sv $copy/model/tap_adapt_model.sv $copy/tb/tap_adapt_tb.sv"

run_one() {
    local name=$1 folder=$work/$1
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
        --cc --main --exe --build -j 1 --top-module tap_adapt_tb -o bench --Mdir "$folder/obj" \
        -I"$copy/model" -I"$copy/tb" -I"$copy/rtl" $sources "$folder/tap_adapt_update.sv" \
        -MAKEFLAGS OPT_FAST=-O1 >"$folder/build.log" 2>&1 || { echo "build failed" >"$folder/result"; return; }
    timeout 1200 "$folder/obj/bench" +verilator+seed+1 +test=codes_dither +pclk_ns=5 +period_ns=1 \
        >"$folder/run.log" 2>&1
    if grep -q "BENCH PASS" "$folder/run.log"; then
        echo pass >"$folder/result"
    elif grep -q "BENCH FAIL" "$folder/run.log"; then
        echo fail >"$folder/result"
    else
        echo "ended without a verdict" >"$folder/result"
    fi
}
export -f run_one
export work copy sources

names=original
for entry in "${mutants[@]}"; do
    names="$names ${entry%% *}"
done
printf '%s\n' $names | xargs -P "$jobs" -I{} bash -c 'run_one {}'

# the patched clamp passes, caught mutants fail, equivalent ones pass
result=$(cat "$work/original/result" 2>/dev/null)
if [ "$result" = pass ]; then
    item PASS "original: BENCH PASS"
else
    item FAIL "original: $result, see $work/original"
fi
for entry in "${mutants[@]}"; do
    read -r name kind expression <<<"$entry"
    result=$(cat "$work/$name/result" 2>/dev/null)
    verdict=$(grep -m1 "BENCH FAIL" "$work/$name/run.log" 2>/dev/null | cut -c1-120)
    case $kind:$result in
        caught:fail) item PASS "$name: caught ($verdict)" ;;
        equivalent:pass) item PASS "$name: passes, as an equivalent mutant must" ;;
        caught:pass) item FAIL "$name: survives" ;;
        equivalent:fail) item FAIL "$name: listed as equivalent but fails ($verdict)" ;;
        *) item FAIL "$name: ${result:-no result}, see $work/$name" ;;
    esac
done
finish
