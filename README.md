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

Release 1.2 (commit 8885d0d) is the latest signed-off release. Its figures
come from one `make signoff` and `make release` on a clean clone of a1cc4f0,
which differs from 8885d0d only in the README line that names the release.

| Target | Limit, ASAP7 / IHP | tap_adapt_asap7_code_range | tap_adapt_sg13g2_code_range | Source |
|---|---|---|---|---|
| Tap codes | -63 to +63 | -63 to +63 | -63 to +63 | bench |
| Setup and hold at 1.000 ns / 6.024 ns, all modes and corners | no violation | +0.0070 ns, +0.0028 ns | +0.1731 ns, +0.0421 ns | sign-off |
| Sign-off verdict | SIGNOFF PASS | PASS, 28 passed | PASS, 29 passed |
| Release bars (`--release`) | SIGNOFF PASS | PASS, 29 passed | PASS, 30 passed | `signoff run --record` |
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
| Sweep of 16 taps, scaled to 8 lanes | at most 2,176 cycles | 2,176 | 2,176 | sign-off goals |
| Update latency | at most 9 cycles | 7 | 7 | bench |
| Coverage | pass | 100% lines, 100% branches | 100% lines, 100% branches | sign-off |
| Idle power, gated flops (TT) | at most 15%, at least 90% | 5.9%, 93.6% | 8.8%, 93.6% | `check-power` |
| Vt mix | at least 35% RVT, at most 28% SLVT | 85.4% RVT, 0.8% SLVT | n/a | `check-vt` |

On ASAP7 the command runs the DRC deck on its sampled windows and, with no LVS
deck in the kit, traces metal to pins. The ECO limits are the figures of its
dry run (`runs/code_range.rst`), and per-corner figures are in
`doc/integration_figures.rst`.

Release 1.3 adds spare cells with tied inputs for metal-only changes, as an
ECO on the release 1.2 layouts (19 clusters, 627 cells on ASAP7; 23
clusters, 782 cells on IHP). Both spare configurations are at `SIGNOFF PASS`
from `signoff run --record` in the working checkout, ASAP7 at 5d7be4a and
IHP at a5a3aa9, and both pass `signoff run --release` on the files of 39e807d
(`runs/spares.rst`). Commit 39e807d is the release 1.3 candidate. It is not
released yet, because the six-configuration `make signoff` from a clean
checkout has not been run.

| Figure | Limit or goal, ASAP7 / IHP | tap_adapt_asap7_spares | tap_adapt_sg13g2_spares |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 28 passed | PASS, 29 passed |
| Release bars (`--release`) | SIGNOFF PASS | PASS, 29 passed | PASS, 30 passed |
| Setup and hold, all modes and corners | no violation | +0.0068 ns, +0.0025 ns | +0.1728 ns, +0.0421 ns |
| Cells added, moved, removed, resized | at most 627 / 782, 0, 0, 0 | 627, 0, 0, 0 | 782, 0, 0, 0 |
| Nets rerouted | at most 359 / 487 (first run) | 359 | 487 |
| Farthest start cell from a spare of every kind | 31 / 300 um | 27.9 um | 261.5 um |
| Own checks: reset, scan, idle and gated, Vt | pass | 10/10, 9/9, 4/4, 3/3 | 10/10, 9/9, 4/4, n/a |
| Power at the workload, typical corner | reported | 14.19 mW | 59.94 mW |

## Releases

| Release | Commit | What it is | Configurations | Record |
|---|---|---|---|---|
| 1.0 | 6981e0a | both levels signed off at the 1.5:1 outline | `tap_adapt_asap7`, `tap_adapt_sg13g2` | `runs/closure.rst` |
| 1.1 | 9cfbe14 | release 1.0 rebuilt by one `make signoff` from a clean clone of d867155, with reads at a compute reset's response edge tested | `tap_adapt_asap7`, `tap_adapt_sg13g2` | `runs/closure.rst` |
| 1.2 | 8885d0d | tap codes clamped at -63 and +63, an ECO on the release 1.1 layouts, rebuilt in one `make signoff` from a clean clone of a1cc4f0 | `tap_adapt_asap7_code_range`, `tap_adapt_sg13g2_code_range` | `runs/code_range.rst` |
| 1.3 (candidate) | 39e807d | spare cells for metal-only changes, an ECO on the release 1.2 layouts | `tap_adapt_asap7_spares`, `tap_adapt_sg13g2_spares` | `runs/spares.rst` |

Every release has the RTL of commit 27891ec, patched in release 1.2 by
`eco/code_range/`. `runs/releases.rst` records each release's sign-off runs.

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

Open:
- Two mutants survive, one in each of the command's samples, each with an
  argument (`doc/verification.rst`).
- A lane-clock assertion cannot stand in the bench (`bench/inside` rule).
- Release 1.3 is not released. Both spare configurations pass sign-off and
  the release bars, but the six-configuration `make signoff` from a clean
  checkout and `make views` of release 1.3 (with its spare lists) have not
  been run.
- On ASAP7 six spare clusters sit beside nets with 15.6 to 18.7 ps of setup
  slack (no window in reach was clear of them), and the worst setup and hold
  paths lost 0.2 ps and 0.3 ps against release 1.2. Moving those clusters has
  not been tried.

## Rebuilding a release

A clean checkout of 8885d0d (release 1.2) or 9cfbe14 (1.1) is rebuilt by:

    make signoff     # every level to GDS and through its ECOs, signoff run --record, own checks
    make release     # signoff run --release on every configuration, against runs/signoff.csv
    make views LEVEL=tap_adapt_asap7
    make views LEVEL=tap_adapt_sg13g2

At 8885d0d `make signoff` covers four configurations (4 h 48 min on 15 cores).
`make views` writes the views of release 1.2 into `build/LEVEL/views`, `make
views VIEWS_OF=1.1` those of release 1.1 into `build/LEVEL/views-1.1`, and
`scripts/read_views.sh` reads them back. Views, layouts and netlists are not
committed. Once release 1.3 lands, `make signoff` builds six configurations,
with `make spares-signoff-level LEVEL=...` for one level. Targets take
`NUM_CORES` and `LEVEL=tap_adapt_asap7` (default) or `LEVEL=tap_adapt_sg13g2`:

| Target | What it does |
|---|---|
| `make ci` | what CI runs through `.ci/run`: the sign-off command's function checks on both levels and both code-range configurations, placement of both levels, `signoff run --early` on each placed database, and the floorplan and lane-count checks |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `eco` | the flow stage by stage under `build/LEVEL`, each from the saved database of the stage before and redone only when its inputs' content changes, with `eco` repairing the routed database into `build/LEVEL/eco/results`, which sign-off reads |
| `make function`, `early`, `check-floorplan`, `check-lanes` | `signoff run --only lock,design,bench,coverage,mutants`, `signoff run --early` on the placed database, `scripts/check_floorplan.tcl` on it, and `scripts/check_lanes.sh` |
| `make check-reset`, `check-scan`, `check-power`, `check-vt`, `power-corners` | the own checks on the database after the ECO stage (or on the placed one before routing), and workload and idle power and leakage at slow, typical and fast |
| `make signoff-level` | the level through the ECO stage, `signoff run --record`, the own checks and `power-corners` |
| `make code-range-eco`, `code-range-timing`, `code-range-picture` | the patched copy (`build/code_range`), its synthesis, the detector's cells and the code-range ECO on the released database into `build/LEVEL/code_range/results`, the extracted slack of the code registers and every endpoint per mode on the start and on the result, and `runs/LEVEL_code_range_east.png` |
| `make code-range-function`, `code-range-checks`, `code-range-signoff-level` | on the level's code-range configuration, `signoff run --only lock,design,bench,coverage,mutants`, the own checks on the ECO database, and `signoff run --record` followed by those checks |
| `make signoff` | `signoff-level` and `code-range-signoff-level` for both levels side by side (ASAP7 at 8 threads, IHP at 6), then `doc/integration_figures.rst` |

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
| `eco/spares/` | release 1.3 spare-cell ECO |
| `scripts/`, `tests/cases/` | the project's own checks and their bad inputs |
| `runs/` | run table, run records, pictures, the sign-off record |
