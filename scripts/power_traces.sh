# settings and netlist traces of the power checks, sourced from the repository's root

# kit, clock period, constraints and bench runs of a level
read_power_settings() {
    read -r kit period sdc bench_files workload_arguments idle_arguments < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
runs = {entry.split()[0]: entry.replace(" ", ",") for entry in bench["plusargs"]}
print(design["platform"], design["clocks"][0]["period_ns"], design["flow"]["sdc"][0], ",".join(bench["files"]),
      runs["+test=workload"], runs["+test=idle"])
' "designs/$1.json")
}

# The routed netlist runs the bench's workload and idle tests in Verilator,
# and the window that each run prints is traced to WORK/RUN.vcd. Needs
# kit_cells.sh; on a failure trace_fault says why.
write_power_traces() {
    local level=$1 database=$2 work=$3 run arguments figure from to

    # netlist
    if ! cp "$database" "$work/design.odb"; then
        trace_fault="$level: database $database not read"
        return 1
    fi
    DATABASE=$work/design.odb NETLIST=$work/netlist.v timeout 900 openroad -exit -no_splash -threads 1 \
        scripts/write_netlist.tcl >"$work/netlist.log" 2>&1
    if [ ! -s "$work/netlist.v" ] || ! write_cell_models "$work/netlist.v" "$work/cells.v" >"$work/cells.log" 2>&1; then
        trace_fault="$level: netlist or cell models not written, see $work/netlist.log and $work/cells.log"
        return 1
    fi

    # the testbench on the netlist, traced only where power_trace.sv asks
    if ! timeout 2400 verilator --binary --timing --trace -j "${NUM_CORES:-4}" -Wno-fatal -Wno-lint -Wno-style \
            --timescale 1ns/1ps --top-module power_trace -Mdir "$work/build" ${bench_files//,/ } scripts/power_trace.sv \
            "$work/netlist.v" "$work/cells.v" >"$work/build.log" 2>&1; then
        trace_fault="$level: Verilator build failed, see $work/build.log"
        return 1
    fi

    # each run goes twice, first to print its window and then to trace it, and
    # takes the same course both times because the bench is seeded
    for run in workload idle; do
        arguments=${run}_arguments
        arguments="${!arguments//,/ } +period_ns=$period"
        figure=$([ $run = workload ] && echo power || echo idle)
        timeout 1800 "$work/build/Vpower_trace" $arguments >"$work/$run.log" 2>&1
        from=$(awk -v name="${figure}_from_ns" '$1 == "FIGURE" && $2 == name { print $3 }' "$work/$run.log")
        to=$(awk -v name="${figure}_to_ns" '$1 == "FIGURE" && $2 == name { print $3 }' "$work/$run.log")
        if ! grep -q '^BENCH PASS' "$work/$run.log"; then
            trace_fault="$level $run: the bench did not pass on the netlist, see $work/$run.log"
            return 1
        fi
        if [ -z "$from" ] || [ -z "$to" ]; then
            trace_fault="$level $run: no window printed, see $work/$run.log"
            return 1
        fi
        timeout 1800 "$work/build/Vpower_trace" $arguments +trace_from_ns="$from" +trace_to_ns="$to" \
            +trace_file="$work/$run.vcd" >"$work/$run.trace.log" 2>&1
        if [ ! -s "$work/$run.vcd" ]; then
            trace_fault="$level $run: no trace written, see $work/$run.trace.log"
            return 1
        fi
        # read_vcd stops on the bench's real variables
        if ! python3 scripts/vcd_strip_reals.py "$work/$run.vcd" "$work/$run.design.vcd" >>"$work/$run.trace.log" 2>&1; then
            trace_fault="$level $run: trace not read, see $work/$run.trace.log"
            return 1
        fi
        mv "$work/$run.design.vcd" "$work/$run.vcd"
        printf -v "${run}_window" '%s to %s ns' "$from" "$to"
    done
}
