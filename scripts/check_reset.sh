#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

level=${1:?usage: scripts/check_reset.sh LEVEL RTL_FOLDER|DATABASE...}
shift
export TMPDIR=/tmp
work=$(mktemp -d /tmp/check_reset.XXXXXX)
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
    echo "check_reset: $passed passed, $failed failed"
    if [ $failed -gt 0 ] || [ $passed -eq 0 ]; then
        exit 1
    fi
    exit 0
}

# level settings
if ! read -r kit clk_ns pclk_ns rtl_files < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(design["platform"], design["clocks"][0]["period_ns"], design["clocks"][1]["period_ns"], " ".join(design["files"]))
' "designs/$level.json"); then
    item FAIL "$level: designs/$level.json not read"
    finish
fi
if [ $# -eq 0 ]; then
    item FAIL "$level: no RTL folder or database given"
    finish
fi

# kit models
# at zero delay a flop behind a clock gate would take the new value of a flop
# on the ungated clock, so every flop and latch output gets 10 ps
case $kit in
    asap7)
        liberty=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
        for vt in R L SL; do
            sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" -e 's/buf \((QN?), (int_fwire_IQN?)\);/buf #0.01 (\1, \2);/' \
                "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v >"$work/cells_$vt.v"
        done
        ;;
    ihp-sg13g2)
        liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
        models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
        sed -E 's/buf \((Q|Q_N), (int_fwire_IQN?)\);/buf #0.01 (\1, \2);/' "$models/sg13g2_stdcell.v" >"$work/cells.v"
        cp "$models/sg13g2_udp.v" "$work/udp.v"
        ;;
    *)
        item FAIL "$level: no cell models for kit $kit"
        finish
        ;;
esac
cells=$(ls "$work"/cells*.v "$work"/udp.v 2>/dev/null)

for source in "$@"; do
    name=$(basename "$source")
    if [ -d "$source" ]; then
        files=""
        for file in $rtl_files; do
            # the design's files lie under rtl/, or under a patched copy's rtl/
            files="$files $source/${file#*rtl/}"
        done

        # icarus 13 cannot elaborate a bit select of a variably indexed packed
        # array (the gradient bank's code word), so the RTL goes through yosys
        # and is simulated as the processes that it elaborates to
        if ! timeout 900 yosys -q -p "read_liberty -lib $liberty; read_slang --top tap_adapt $files; proc; write_verilog -noattr $work/$name.v" \
                >"$work/$name.yosys.log" 2>&1; then
            item FAIL "$level $name: RTL not elaborated, see $work/$name.yosys.log"
            continue
        fi
        files=$work/$name.v
    elif [[ $source == *.odb ]]; then
        name=$(basename "$source" .odb)
        cp "$source" "$work/$name.odb"
        if ! DATABASE="$work/$name.odb" NETLIST="$work/$name.v" timeout 900 openroad -exit -no_splash -threads 1 \
                scripts/write_netlist.tcl >"$work/$name.netlist.log" 2>&1 || [ ! -s "$work/$name.v" ]; then
            item FAIL "$level $name: no netlist written, see $work/$name.netlist.log"
            continue
        fi
        rm -f "$work/$name.odb"
        files=$work/$name.v
    else
        item FAIL "$level $name: neither a folder nor a database"
        continue
    fi

    # the kit models use edge-sensitive ifnone paths, which icarus rejects
    # with a "sorry" and then ignores
    if ! timeout 900 iverilog -g2012 -o "$work/$name.vvp" -s reset_check_tb scripts/reset_check_tb.sv $files $cells \
            >"$work/$name.compile.log" 2>&1; then
        item FAIL "$level $name: compile failed, see $work/$name.compile.log"
        continue
    fi
    timeout 1800 vvp -n "$work/$name.vvp" +clk_ns="$clk_ns" +pclk_ns="$pclk_ns" +label="$level/$name" \
        >"$work/$name.sim.log" 2>&1
    grep -E '^(PASS|FAIL) ' "$work/$name.sim.log"
    passed=$((passed + $(grep -c '^PASS ' "$work/$name.sim.log")))
    failed=$((failed + $(grep -c '^FAIL ' "$work/$name.sim.log")))
    if ! grep -q '^RESULT ' "$work/$name.sim.log"; then
        item FAIL "$level $name: simulation ended early, see $work/$name.sim.log"
    fi
done

finish
