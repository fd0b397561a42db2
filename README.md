# tap_adapt

The tap-weight adaptation engine of a full-duplex radio's analog
self-interference canceller. It correlates the conjugate transmit reference,
delayed by each tap's programmed delay, with the residual after cancellation,
and steps the 7-bit I and Q codes of the canceller's 16 analog taps against
the sign of that correlation, with a dithered deadband. One SystemVerilog RTL
(`rtl/`, top `tap_adapt`, 4 correlator lanes) is hardened on ASAP7 at 1.0 GHz
and on IHP SG13G2 at 166 MHz, with no macros.

![ASAP7 routed](runs/tap_adapt_asap7_routed.png)

ASAP7 after routing and the ECO stage (`make signoff` of d867155): history and selects in the
west band, four lane rows in the middle, gradient bank and update unit in
the east band, register file, configuration and sequencer in the south band.
The die is 115.5 x 77.0 um. The IHP layout and both congestion maps are in
`runs/`.

## Results

Release 1.3 mends the APB domain's view of the compute reset (`rst_n`): the
view changes only at pclk edges, and the commit and read requests clear as
soon as `rst_n` falls. It is an ECO on the release 1.2 layouts
(`eco/core_reset/`, `runs/core_reset.rst`). The spare-cell ECO of 39e807d,
once the candidate for release 1.3, is set aside and is not built on.

Both configurations of release 1.3 are at SIGNOFF PASS from `signoff run
--record` in the working checkout, with every own check passing:
`tap_adapt_sg13g2_core_reset` at 644634c (29 passed) and
`tap_adapt_asap7_core_reset` at 2b5ac2e (28 passed). Both pass `signoff run
--release` (IHP 30 passed at 8ceda78, ASAP7 29 passed at d099c10). The layouts were rebuilt
on this machine from the checkout, release 1.1 and 1.2 first. Release 1.3 is
not yet made, because `make signoff` from a clean checkout has not been run
and two targets below are missed.

| Target | Limit, ASAP7 / IHP | tap_adapt_asap7_core_reset | tap_adapt_sg13g2_core_reset | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 28 passed | PASS, 29 passed | `signoff run --record` |
| Release bars | SIGNOFF PASS | PASS, 29 passed (d099c10) | PASS, 30 passed (8ceda78) | `signoff run --release` |
| Setup and hold at 1.000 ns / 6.024 ns, all modes and corners | no violation | +0.0068 ns, +0.0025 ns | +0.1730 ns, +0.0421 ns | sign-off |
| ECO cells moved, resized, removed, added; nets rerouted | 0, 0, at most 4 / 3, at most 10 / 7, at most 102 / 65 (first runs) | 0, 0, 4, 10, 102 | 0, 0, 3, 7, 65 | sign-off frozen, goals |
| Compute-reset cases (short pulse in an access, reset after a release) | fail on release 1.2, pass on 1.3 | fail, pass | fail, pass | bench (`runs/core_reset.rst`) |
| Sweep of 16 taps, scaled to 8 lanes | at most 2,176 cycles | 2,176 | 2,176 | bench |
| Update latency | at most 9 cycles | 7 | 7 | bench |
| Coverage, mutants | pass | 100% lines and branches, 29 of 30 | 100% lines and branches, 29 of 30 | `make core-reset-function` |
| Idle power, gated flops (TT) | at most 15%, at least 90% | 5.9%, 93.6% | 8.8%, 93.6% | `core-reset-checks` |
| Power at the workload, typical corner | reported | 14.19 mW | 59.93 mW | `power_corners.sh` |
| Own checks: reset, scan, idle and gated, Vt | pass | 10/10, 9/9, 4/4, 3/3 | 10/10, 9/9, 4/4, n/a | `core-reset-checks` |
| Vt mix | at least 35% RVT, at most 28% SLVT | 85.4% RVT, 0.8% SLVT | n/a | `check-vt` |
| scan_en turn-around, worst scan-enable pin | timed, one shift period | +3.41 ns | +13.70 ns | `make core-reset-timing`; not sign-off |
| Starting utilization | 54% / 52% | 57.9% placed | 65.0% placed | `runs/placement.rst`; a miss |

Two targets are not met and stand in `signoff/pending`. The fall of
`scan_en` ahead of the capture edge is not timed in sign-off: both modes hold
`scan_en` by case analysis, and with it free the paths to the pclk registers
are clock crossings whose bound may not exceed 1.0 ns / 6.0 ns while their
input delay alone is half the shift period. `make core-reset-timing` times
it with `scan_en` free, as above, on both release 1.3 databases. The placed designs start above
the specification's starting utilization, because the core is sized from
the synthesized netlist before scan replacement; meeting it needs a new
floorplan of both levels.

Release 1.2 (commit 8885d0d) is the latest signed-off release. Its figures
come from one `make signoff` and `make release` on a clean clone of a1cc4f0,
which differs from 8885d0d only in the README line that names the release.

| Target | Limit, ASAP7 / IHP | tap_adapt_asap7_code_range | tap_adapt_sg13g2_code_range | Source |
|---|---|---|---|---|
| Tap codes | -63 to +63 | -63 to +63 | -63 to +63 | bench |
| Setup and hold at 1.000 ns / 6.024 ns, all modes and corners | no violation | +0.0070 ns, +0.0028 ns | +0.1731 ns, +0.0421 ns | sign-off |
| Sign-off verdict | SIGNOFF PASS | PASS, 28 passed | PASS, 29 passed | `signoff run --record` |
| Release bars | SIGNOFF PASS | PASS, 29 passed | PASS, 30 passed | `signoff run --release` |
| ECO cells moved, added (removed), nets rerouted | 0, at most 268 / 388, at most 781 / 942 | 0, 268 (12), 781 | 0, 388 (0), 942 | sign-off frozen, goals |
| Die area, width over height | at most 8,900 / 1,045,000 um2, 1.49 to 1.51 | 8,890.2 um2, 1.5000 | 1,044,527 um2, 1.4999 | sign-off goals |
| Placed cells | 36,637 / 46,429 planned | 36,975 | 47,193 | sign-off size |
| Utilization after routing | reported | 62.1% | 73.6% | final report |
| DRC, LVS, antennas | clean | pass | pass | sign-off |
| Port skew at port registers | 0.05 ns / 0.3 ns | 0.030 ns | 0.2136 ns | sign-off |
| Clock slew at typical | 60 ps / 150 ps | 35.3 ps | 88.3 ps | sign-off |
| Static IR drop, fed at the bumps / block edge | 2% / 3% | 0.626% | 0.457% | sign-off |
| Power at the workload, typical corner | reported | 14.19 mW | 59.93 mW | sign-off |
| Coverage | pass | 100% lines, 100% branches | 100% lines, 100% branches | sign-off |
| Idle power, gated flops (TT) | at most 15%, at least 90% | 5.9%, 93.6% | 8.8%, 93.6% | `check-power` |
| Vt mix | at least 35% RVT, at most 28% SLVT | 85.4% RVT, 0.8% SLVT | n/a | `check-vt` |

On ASAP7 the command runs the DRC deck on its sampled windows and, with no LVS
deck in the kit, traces metal to pins. The ECO limits are the figures of its
dry run (`runs/code_range.rst`), and per-corner figures are in
`doc/integration_figures.rst`, which still holds release 1.2's run.

## Releases

| Release | Commit | What it is | Configurations | Record |
|---|---|---|---|---|
| 1.0 | 6981e0a | both levels signed off at the 1.5:1 outline | `tap_adapt_asap7`, `tap_adapt_sg13g2` | `runs/closure.rst` |
| 1.1 | 9cfbe14 | release 1.0 rebuilt by one `make signoff` from a clean clone of d867155, with reads at a compute reset's response edge tested | `tap_adapt_asap7`, `tap_adapt_sg13g2` | `runs/closure.rst` |
| 1.2 | 8885d0d | tap codes clamped at -63 and +63, an ECO on the release 1.1 layouts, rebuilt in one `make signoff` from a clean clone of a1cc4f0 | `tap_adapt_asap7_code_range`, `tap_adapt_sg13g2_code_range` | `runs/code_range.rst` |
| 1.3 (in progress) | -- | the compute-reset view and request clear, an ECO on the release 1.2 layouts; both configurations signed off in the working checkout, no clean `make signoff` yet | `tap_adapt_asap7_core_reset`, `tap_adapt_sg13g2_core_reset` | `runs/core_reset.rst` |
| set aside | 39e807d | spare cells for metal-only changes, an ECO on the release 1.2 layouts; both configurations passed sign-off there, and the clean six-configuration run was not made | `tap_adapt_asap7_spares`, `tap_adapt_sg13g2_spares` | `runs/spares.rst` |

Every release has the RTL of commit 27891ec, patched in release 1.2 by
`eco/code_range/` and in release 1.3 by `eco/core_reset/` on top.
`runs/releases.rst` records each release's sign-off runs. The spare-cell ECO
stays buildable (`make spares-eco`, `make views VIEWS_OF=spares`) on the
release 1.2 layouts, outside `make signoff` and CI.

## Closed and open

Closed:
- Specification, interface and design review (`doc/`), and trial synthesis
  with the lane count (`runs/trial_synthesis.rst`).
- Reference model and self-checking bench, which tests every reset alone with
  an access in the first cycle after it, at 100% line and branch coverage.
- The flow to GDS with an ECO stage, flat timing by the sign-off command on
  each flat level, the own checks (each seen to fail on a bad input), and the
  hand-off views with their read-back.
- Releases 1.0, 1.1 and 1.2 at SIGNOFF PASS on both levels, own checks passing.
- The documents state the pclk limit (at least twice the clk period), which
  the crossing reasons of release 1.3 rely on.

Open:
- Release 1.3: `make signoff` from a clean checkout and `make views` of
  release 1.3 have not been run. On ASAP7 the worst setup and hold slack are
  0.2 ps and 0.3 ps below release 1.2's (+0.0070 ns, +0.0028 ns), and the
  paths that lost them have not been read.
- The scan_en turn-around is not timed in sign-off, and the starting
  utilization is missed (`signoff/pending`, above).
- OpenROAD's own timer does not annotate the SPEF of the three nets of the
  new `u_pclk_core_view` cells (STA-1648 and STA-1650, no module instance of
  that name in the database), so the final report and the views leave them
  without parasitics. Sign-off's own extraction and timer read them.
- Two mutants survive, one in each of the command's samples, each with an
  argument (`doc/verification.rst`).
- A lane-clock assertion cannot stand in the bench (`bench/inside` rule).

## Rebuilding a release

A clean checkout of 8885d0d (release 1.2) or 9cfbe14 (1.1) is rebuilt by:

    make signoff     # every level to GDS and through its ECOs, signoff run --record, own checks
    make release     # signoff run --release on every configuration, against runs/signoff.csv
    make views LEVEL=tap_adapt_asap7
    make views LEVEL=tap_adapt_sg13g2

At 8885d0d `make signoff` covers four configurations (4 h 48 min on 15 cores).
At the current commit `make signoff` builds six configurations (releases
1.1, 1.2 and 1.3 of both levels), with `make core-reset-signoff-level
LEVEL=...` for release 1.3 of one level. `make views` writes the views of
release 1.3 into `build/LEVEL/views`, `make views VIEWS_OF=1.2` and
`VIEWS_OF=1.1` those of the earlier releases into `build/LEVEL/views-1.2` and
`views-1.1`, and `scripts/read_views.sh` reads them back. Views, layouts and
netlists are not committed. Targets take
`NUM_CORES` and `LEVEL=tap_adapt_asap7` (default) or `LEVEL=tap_adapt_sg13g2`:

| Target | What it does |
|---|---|
| `make ci` | what CI runs through `.ci/run`: the sign-off command's function checks on both levels and on the code-range and compute-reset configurations, placement of both levels, `signoff run --early` on each placed database, the spare distance check's cases, and the floorplan and lane-count checks |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `eco` | the flow stage by stage under `build/LEVEL`, each from the saved database of the stage before and redone only when its inputs' content changes, with `eco` repairing the routed database into `build/LEVEL/eco/results`, which sign-off reads |
| `make function`, `early`, `check-floorplan`, `check-lanes` | `signoff run --only lock,design,bench,coverage,mutants`, `signoff run --early` on the placed database, `scripts/check_floorplan.tcl` on it, and `scripts/check_lanes.sh` |
| `make check-reset`, `check-scan`, `check-power`, `check-vt`, `power-corners` | the own checks on the database after the ECO stage (or on the placed one before routing), and workload and idle power and leakage at slow, typical and fast |
| `make signoff-level` | the level through the ECO stage, `signoff run --record`, the own checks and `power-corners` |
| `make code-range-eco`, `code-range-timing`, `code-range-picture` | the patched copy (`build/code_range`), its synthesis, the detector's cells and the code-range ECO on the released database into `build/LEVEL/code_range/results`, the extracted slack of the code registers and every endpoint per mode on the start and on the result, and `runs/LEVEL_code_range_east.png` |
| `make code-range-function`, `code-range-checks`, `code-range-signoff-level` | on the level's code-range configuration, `signoff run --only lock,design,bench,coverage,mutants`, the own checks on the ECO database, and `signoff run --record` followed by those checks |
| `make core-reset-eco`, `core-reset-function`, `core-reset-checks`, `core-reset-signoff-level`, `core-reset-timing`, `core-reset-picture` | release 1.3: the patched copy (`build/core_reset`) and its synthesis, the ECO on the release 1.2 database into `build/LEVEL/core_reset/results`, the function checks, the own checks, `signoff run --record` with those checks, extracted slack before and after with the scan_en turn-around, and `runs/LEVEL_core_reset.png` |
| `make signoff` | `signoff-level`, `code-range-signoff-level` and `core-reset-signoff-level` for both levels side by side (ASAP7 at 8 threads, IHP at 6), then `doc/integration_figures.rst` |

## Tools

The project needs, as installed on the machine: the `signoff` command (the
project's sign-off, in which only `SIGNOFF PASS` is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout, Python 3, and the asap7 and ihp-sg13g2 kits under
`$PDK_ROOT` and `$FLOW_HOME/platforms`.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | the RTL, one module per file, with the clock-gate wrapper of each kit in `rtl/asap7/` and `rtl/sg13g2/` |
| `model/`, `tb/` | reference model and testbench |
| `doc/` | specification, interface, design review, floorplan, verification, integration notes |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl library, the ECO stage and the per-kit flow files |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the specification's limits in `*.limits.toml` |
| `eco/code_range/` | release 1.2: the patches to the RTL, model and bench, the detector modules, their mapping, the ECO script and its timing and picture scripts |
| `eco/core_reset/` | release 1.3: the patches to the RTL, model and bench, the ECO script, and the shift-mode SDC with scan_en free that measures its turn-around |
| `eco/spares/` | the spare-cell ECO, set aside |
| `scripts/`, `tests/cases/` | the project's own checks and their bad inputs |
| `runs/` | run table, run records, pictures, the sign-off record |
