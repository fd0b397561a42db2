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
register file, configuration and sequencer in the south band. 110.4 x 73.4 um
core.

## Status

Figures are from the runs of the flow at commit a5c7afa on the RTL of the
freeze (see below), recorded in `runs/route_signoff.rst` and
`runs/signoff.csv`.

- **tap_adapt_asap7 is signed off**: `signoff run` in full gave
  `SIGNOFF PASS tap_adapt_asap7: 27 passed` (both modes, SS, TT and FF).
- **tap_adapt_sg13g2 is not signed off**: routed to GDS with DRC, LVS and
  antenna clean, but setup at the slow corner misses by 0.357 ns on 35 of
  8,839 endpoints. That miss stands in `signoff/pending`, with its cause.

![ASAP7 routed](runs/tap_adapt_asap7_routed.png)

ASAP7 after routing (a5c7afa flow). The congestion maps of both levels and
the IHP layout are in `runs/`.

### RTL freeze

The RTL is frozen at commit **27891ec**; `rtl/` has not
changed since. From here on an RTL change needs a reason from a report, a
review or a failing test. The die and core outlines that the starting
utilization gave each level are in `runs/outlines.rst`: ASAP7 core 110.376 x
73.440 um (8,106.0 um2) in a die of 114.471 x 77.651 um; IHP core 1,201.440 x
797.580 um (958,244.5 um2) in a die of 1,241.645 x 841.135 um.

| Target | Limit | tap_adapt_asap7 | tap_adapt_sg13g2 | Run, commit |
|---|---|---|---|---|
| Compute clock | 1.000 ns / 6.024 ns | met, setup +0.0151 ns | setup -0.357 ns (slow) | signoff run, a5c7afa flow |
| Setup and hold, all modes and corners (sign-off) | no violation | setup +0.0151 ns, hold +0.0031 ns | setup -0.357 ns, 35 endpoints; hold +0.0176 ns | signoff run, a5c7afa flow |
| Sign-off verdict | SIGNOFF PASS | PASS (27 passed) | FAIL, 27 passed, slack failed; the run started before the slack row went into `signoff/pending`, and `--only slack` since reads it as open | signoff run, a5c7afa flow |
| DRC, LVS, antennas | clean | pass; the DRC deck ran on 36 of the die's 96 windows (the command's sampling), ASAP7 has no LVS deck or antenna rules, so the command traced metal to pins | pass; the command did not check metal density | signoff run, a5c7afa flow |
| Placed cells (planned) | about 46,000 / 35,000 | 36,637 after routing | 46,429 after routing | route_signoff, a5c7afa flow |
| Starting utilization | 54% / 52% | 54%, 61.6% after routing | 52%, 72.6% after routing | route_signoff, a5c7afa flow |
| Sweep of 16 taps, scaled to 8 lanes | at most 2,176 cycles | 4,352 x 4 / 8 = 2,176 | 2,176 | signoff goals, a5c7afa |
| Update latency | at most 9 cycles | 7 | 7 | signoff goals, a5c7afa |
| Bench, coverage, mutants | pass | pass | pass | signoff run, a5c7afa (coverage 99.2% lines, 99.4% branches on ASAP7) |
| Idle power, gated flops (own check, TT, routed netlist with extracted parasitics) | at most 15%, at least 90% | 6.0%, 93.6% | 8.6%, 93.6% | check_idle_power, a5c7afa flow |
| Power at the workload (sign-off) | reported | 14.19 mW | 60.28 mW | signoff run, a5c7afa flow |
| Vt mix (ASAP7, own check) | at least 35% RVT, at most 28% SLVT | 85.1% RVT, 0.9% SLVT | n/a | check_vt_mix, a5c7afa flow |
| Static IR drop, feed points at the bumps | 2% / 3% | pass (sign-off); 1.13% VDD in the flow's report | pass (sign-off) | signoff run, a5c7afa flow |

Runs and their records are in `runs/` (`runs/runs.rst` is the table).

Flat timing needs no script of its own while each level is one flat block:
the sign-off command times each level flat, with its own extraction.

## Closed and open

Closed:
- Specification, interface and design review (`doc/`), with every review
  finding and its covering test.
- Reference model and self-checking bench; both levels pass lock, design,
  bench, coverage and mutants of the sign-off command. Coverage runs in CI
  (`make ci` runs the function checks); its one exclusion and the
  saturation bound are in `doc/verification.rst`.
- Trial synthesis and the lane count (4 lanes, `runs/trial_synthesis.rst`).
- Constraints by mode; scan chains stitched by location; clock trees with
  root gates; routing, antenna repair, fill and GDS on both levels.
- The full sign-off run on both levels; ASAP7 passes.
- The own checks, each seen to fail on a bad input (`doc/verification.rst`),
  on both routed databases: four-state reset simulation, scan shift through
  all eight chains, idle power ratio and gated share, Vt mix (ASAP7),
  floorplan and lane count.
- `make signoff` and `make views` (hand-off views of ASAP7 written by it: GDS,
  LEF, Liberty at slow, typical and fast corner each in a session of its
  own, netlist, SPEF, SDC of both modes).
- RTL freeze at 27891ec, outlines in `runs/outlines.rst`.

Open:
- IHP setup at the slow corner: -0.357 ns (sign-off) on the lanes' sample
  selects and the update thresholds, from the configuration registers
  through weak fan-out trees and long wires; on the worst path the launch
  is clocked 0.43 ns after the capture. The repair at global route stops near
  -0.30 ns, and two repairs after routing failed in the router
  (`runs/route_signoff.rst`). Next: the configuration registers' clock
  arrival, stronger fan-out buffering before routing, or an ECO whose
  incremental routing starts clean.
- The locked limits give `cells = 92000` (ASAP7) and `70000` (IHP), twice
  the planned placed sizes of the requirements; the size check therefore
  allows 1.5 times those. It stands in `signoff/pending` as the project's own
  row `locked_cells_figure`.
- The IHP hand-off views were written by `make views` from this layout,
  which misses setup, so they are not for hand-off yet.
- The bench never reaches the access-error arm of the APB `READ_LOAD` state
  (`doc/verification.rst`).

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's function checks on both levels, places both
levels, runs `signoff run --early` on each placed database, and runs the
project's floorplan and lane-count checks. A clean clone of ae79379 took 12
minutes on 15 cores, with an empty HOME.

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
| `make views` | hand-off views of the routed level in `build/LEVEL/views`: GDS, LEF, Liberty per corner (one openroad session each), netlist, SPEF, SDC per mode |
| `make signoff-level` | the level to GDS, `signoff run --record` in full, and the own checks |
| `make signoff` | `signoff-level` for both levels, one after the other. Not yet run as one command: its steps were run one by one for the figures above, which add up to about three hours from a clean checkout on 15 cores |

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
