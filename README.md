# tap_adapt

The tap-weight adaptation engine of a full-duplex radio's analog
self-interference canceller. It correlates the conjugate transmit reference,
delayed by each tap's programmed delay, with the residual after cancellation,
and steps the 7-bit I and Q codes of the canceller's 16 analog taps against
the sign of that correlation, with a dithered deadband. One SystemVerilog RTL
(`rtl/`, top `tap_adapt`, 4 correlator lanes) is hardened on ASAP7 at 1.0 GHz
and on IHP SG13G2 at 166 MHz, with no macros.

![ASAP7 placement by unit](runs/tap_adapt_asap7_placed.png)

ASAP7 after placement (commit 0d637f2): history and selects in the west band,
four lane rows in the middle, gradient bank and update unit in the east band,
register file, configuration and sequencer in the south band. 110.6 x 73.4 um
core.

## Status

Both levels are synthesized at full size and placed at their target clocks.
They are not signed off. The function checks of the sign-off command (lock,
design, bench, coverage, mutants) pass on both levels at commit 27891ec. On
the RTL before the tap-code gates, ASAP7 was routed with no router violation
and a slow-corner setup WNS of -15 ps, and IHP reached detailed routing
(`runs/route_first.rst`). GDS and the full sign-off run are the open work.

![ASAP7 routed, RTL of d3a951f](runs/tap_adapt_asap7_routed.png)

| Target | Limit | tap_adapt_asap7 | tap_adapt_sg13g2 | Run, commit |
|---|---|---|---|---|
| Compute clock | 1.000 ns / 6.024 ns | placed WNS +0.016 ns | placed WNS -0.042 ns | placement, 0d637f2 |
| Placed cells (planned) | about 46,000 / 35,000 | 33,965 | 44,095 | placement, 0d637f2 |
| Starting utilization | 54% / 52% | 54%, 57.9% placed | 52%, 65.0% placed | placement, 0d637f2 |
| Sweep of 16 taps, scaled to 8 lanes | at most 2,176 cycles | 4,352 x 4 / 8 = 2,176 | 2,176 | bench workload, 9247015 |
| Update latency | at most 9 cycles | 7 | 7 | bench workload, 9247015 |
| Bench, coverage, mutants | pass | pass | pass | signoff function, 27891ec (figures of e44474f: 99.2% lines, 99.4% branches, mutants 28/30 and 19/20) |
| Idle power, gated flops | at most 15%, at least 90% | 5.9%, 88.6% (placed, estimated) | 8.0%, 88.6% (placed, estimated) | check_idle_power on placement, 0d637f2 |
| Vt mix (ASAP7) | at least 35% RVT, at most 28% SLVT | 85.2% RVT, 0.9% SLVT after recovery, setup -0.015 ns | n/a | route_first, d3a951f RTL, a64e5a9 flow |
| Static IR drop | 2% / 3% | 1.25% VDD (flow estimate, placed) | 0.9% VDD (flow estimate, placed) | placement, 0d637f2 |
| Setup and hold, flow report after routing | no violation | setup -0.015 ns slow, hold +0.002 ns fast, 53 slew violations | setup -0.318 ns at global route | route_first, d3a951f RTL, a64e5a9 flow |
| Setup and hold, all modes and corners (sign-off) | no violation | not run | not run | |
| DRC, LVS | clean | not run (no GDS) | not run (no GDS) | |

Runs and their records are in `runs/` (`runs/runs.rst` is the table).

## Closed and open

Closed:
- Specification, interface and design review (`doc/`), with every review
  finding and its covering test.
- Reference model and self-checking bench; both levels pass lock, design,
  bench, coverage and mutants of the sign-off command.
- Trial synthesis and the lane count (4 lanes, `runs/trial_synthesis.rst`).
- Constraints by mode; the flow through global placement on both levels with
  scan chains stitched; placed slow-corner timing within 5% of the period.
- The own checks: four-state reset simulation, scan shift through all eight
  chains, idle power ratio and gated share, Vt mix, floorplan and lane count,
  each seen to fail on a bad input (`doc/verification.rst`).

Open:
- GDS and the full sign-off run on both levels. Commit a64e5a9 holds the
  clock-tree, route and final scripts of both levels, and the first runs with
  them (`runs/route_first.rst`, RTL before the tap-code gates) routed ASAP7
  with no router violation but 15 ps short of setup at the slow corner with 53
  slew violations, and took IHP through detailed routing, where the stock
  antenna repair failed. Both levels are being rebuilt on the current RTL;
  nothing from that rebuild is recorded yet.
- An ECO stage on the routed ASAP7 database for the last setup and slew
  violations.
- The gated-flop share: the tap codes are now gated by bank (27891ec, 30
  leaf and root gates on ASAP7 against 26), which should bring the share from
  88.6% to about 95%, but it has not been measured yet, so the row stays in
  `signoff/pending`.
- The own checks on the routed databases; so far they ran on the placed ones.
- `make signoff`, which rebuilds every level to GDS and runs the sign-off
  command and the own checks, and the RTL freeze.
- The locked limits give `cells = 92000` (ASAP7) and `70000` (IHP), twice
  the planned placed sizes of the requirements; the size check therefore
  allows 1.5 times those figures. It stands in `signoff/pending` as the
  project's own row `locked_cells_figure`.
- Hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC).

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's function checks on both levels, places both
levels, runs `signoff run --early` on each placed database, and runs the
project's floorplan and lane-count checks. It takes about 40 minutes on 15
cores.

Other targets take `LEVEL=tap_adapt_asap7` (default) or
`LEVEL=tap_adapt_sg13g2`, and `NUM_CORES`:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stage by stage under `build/LEVEL`, each from the saved database of the stage before, redone only when its inputs' content changes |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | `scripts/check_floorplan.tcl` on the placed database |
| `make check-lanes` | `scripts/check_lanes.sh` |
| `make check-reset`, `check-scan`, `check-power`, `check-vt` | the own checks on the routed database, or the placed one before routing |

## Tools

The project needs, as installed on the machine: the `signoff` command (the
project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts
with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog,
KLayout, and the asap7 and ihp-sg13g2 kits under `$PDK_ROOT` and
`$FLOW_HOME/platforms`.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/asap7/` and `rtl/sg13g2/` hold the clock-gate wrapper of each kit |
| `model/`, `tb/` | reference model and testbench |
| `doc/` | specification, interface, design review, verification |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl library and the per-kit flow files |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `*.limits.toml` are the specification's limits |
| `scripts/`, `tests/cases/` | the project's own checks and their bad inputs |
| `runs/` | run table, run records, pictures |
