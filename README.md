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

## Status

Release 1.2 clamps the tap codes at -63 and +63 (release 1.1 drove -64 as
well). It is a functional ECO on the signed-off layouts of release 1.1, one
configuration for each level (`tap_adapt_asap7_code_range`,
`tap_adapt_sg13g2_code_range`), recorded in `runs/code_range.rst`.

All four configurations passed in one `make signoff` on a clean clone of
a1cc4f0, with the lock beside it, an empty HOME and nothing in `build/`. It
rebuilt both released levels from the RTL to GDS and through the ECO stage
(ASAP7 at 8 threads, IHP at 6), then both code-range ECOs from those
databases, and ran the sign-off command in full with `--record` and the own
checks on each database. It exited 0 after 4 h 48 min 28 s (17,308 s) on 15
cores:

- **tap_adapt_asap7**: `SIGNOFF PASS tap_adapt_asap7: 27 passed`, setup
  +0.0151 ns and hold +0.0025 ns, as in release 1.1.
- **tap_adapt_sg13g2**: `SIGNOFF PASS tap_adapt_sg13g2: 28 passed`, setup
  +0.1735 ns and hold +0.0420 ns, as in release 1.1.
- **tap_adapt_asap7_code_range**: `SIGNOFF PASS tap_adapt_asap7_code_range:
  28 passed`, setup +0.0070 ns and hold +0.0028 ns; 268 cells added, 12
  removed, 0 moved, 781 nets rerouted.
- **tap_adapt_sg13g2_code_range**: `SIGNOFF PASS tap_adapt_sg13g2_code_range:
  29 passed`, setup +0.1731 ns and hold +0.0421 ns; 388 cells added, 0
  removed, 0 moved, 942 nets rerouted.
- The lock item passed in each run (2 of 2 items), and `frozen` and the own
  goals passed on both ECO configurations.
- The own checks passed on all four databases (reset, all eight scan chains,
  idle power and gated share, Vt mix on ASAP7, power at three corners).
- `runs/signoff.csv` came out unchanged, and `doc/integration_figures.rst`
  changed only in the commit that it names.
- `signoff/pending` is empty.

Every figure equals that of the earlier `make signoff` of afc7d83, which
reused stages built in its checkout. The IHP released database is again the
file with SHA-256 55651c72... The run is recorded in `runs/code_range.rst`
(Clean checkout).

The RTL of both releases is that of commit 27891ec; `rtl/`, `model/` and
`tb/` have not changed since, and release 1.2's changes to them are the
patches in `eco/code_range/`. The die of each level is 1.5:1, with the core
sized by the starting utilization (`runs/outlines.rst`).

The release 1.1 figures come from the `make signoff` run of d867155 and its
`make release`; this run gave the same. The release 1.2 figures come from the
`make signoff` run of the clean clone of a1cc4f0 and its `make release`
(Release 1.2); the run of afc7d83 gave the same.

| Target | Limit | tap_adapt_asap7 1.1 | tap_adapt_asap7 1.2 | tap_adapt_sg13g2 1.1 | tap_adapt_sg13g2 1.2 | Source |
|---|---|---|---|---|---|---|
| Tap codes | -63 to +63 from 1.2 | -64 to +63 | -63 to +63 | -64 to +63 | -63 to +63 | bench |
| Compute clock | 1.000 ns / 6.024 ns | met, +0.0151 ns | met, +0.0070 ns | met, +0.1735 ns | met, +0.1731 ns | sign-off |
| Setup and hold, all modes and corners | no violation | +0.0151, +0.0025 ns | +0.0070, +0.0028 ns | +0.1735, +0.0420 ns | +0.1731, +0.0421 ns | sign-off |
| Sign-off verdict | SIGNOFF PASS | PASS, 26 passed (d867155) | PASS, 28 passed (a1cc4f0, clean clone) | PASS, 27 passed (d867155) | PASS, 29 passed (a1cc4f0, clean clone) | sign-off |
| Release bars | SIGNOFF PASS | PASS, 27 passed (9cfbe14) | PASS, 29 passed (a1cc4f0, clean clone) | PASS, 28 passed (9cfbe14) | PASS, 30 passed (a1cc4f0, clean clone) | `signoff run --release` |
| ECO: cells added, removed, moved; nets rerouted | moved 0; the dry run's figures | n/a | 268, 12, 0; 781 | n/a | 388, 0, 0; 942 | sign-off frozen, goals |
| Die area | at most 8,900 / 1,045,000 um2 | 8,890.2 um2 | 8,890.2 um2 | 1,044,527 um2 | 1,044,527 um2 | sign-off goals |
| Die width over height | 1.49 to 1.51 | 1.5000 | 1.5000 | 1.4999 | 1.4999 | sign-off goals |
| Placed cells (planned, as trial synthesis corrected them) | 36,637 / 46,429 | 36,719 | 36,975 | 46,805 | 47,193 | sign-off size |
| Utilization after routing | reported | 61.8% | 62.1% | 73.2% | 73.6% | final report |
| DRC, LVS, antennas | clean | pass | pass | pass | pass | sign-off |
| Port skew at port registers | 0.05 ns / 0.3 ns | 0.030 ns | 0.030 ns | 0.2135 ns | 0.2136 ns | sign-off |
| Clock slew at typical | 60 ps / 150 ps | 35.3 ps | 35.3 ps | 88.3 ps | 88.3 ps | sign-off |
| Static IR drop, feed points at the bumps / block edge | 2% / 3% | 0.626% | 0.626% | 0.457% | 0.457% | sign-off |
| Power at the workload, typical corner | reported | 14.19 mW | 14.19 mW | 59.92 mW | 59.93 mW | sign-off |
| Sweep of 16 taps, scaled to 8 lanes | at most 2,176 cycles | 2,176 | 2,176 | 2,176 | 2,176 | sign-off goals |
| Update latency | at most 9 cycles | 7 | 7 | 7 | 7 | bench |
| Coverage | pass | 100% lines, 100% branches | 100%, 100% | 100%, 100% | 100%, 100% | sign-off |
| Idle power, gated flops (own check, TT) | at most 15%, at least 90% | 5.8%, 93.6% | 5.9%, 93.6% | 8.8%, 93.6% | 8.8%, 93.6% | `check-power` |
| Vt mix (ASAP7, own check) | at least 35% RVT, at most 28% SLVT | 85.4% RVT, 0.7% SLVT | 85.4% RVT, 0.8% SLVT | n/a | n/a | `check-vt` |

On ASAP7 the ECO cost the worst start path 8 ps of its setup slack (15.1 to
7.0 ps, from `u_config/update_step[2]`): the step tap adds 0.93 fF to that
flop's output (`runs/code_range.rst`, Timing after the edit). DRC on ASAP7 runs
the deck on the command's sampled windows, and ASAP7 has no LVS deck, so the
command traced metal to pins.

Runs and their records are in `runs/` (`runs/runs.rst` is the table,
`runs/closure.rst` the record of the closure runs, `runs/code_range.rst` that
of the ECO). Flat timing needs no script of its own while each level is one
flat block: the sign-off command times each level flat, with its own
extraction.

## Closed and open

Closed:
- Specification, interface and design review (`doc/`), with every finding
  and its covering test.
- Reference model and self-checking bench. Every reset alone has its own run,
  with an access in the first cycle after it, and the `READ_LOAD`
  access-error arm is reached. A compute reset first seen at the edge that
  raises a read's `pready` is specified (interface document, Gradient and
  code reads) and tested (`doc/verification.rst`). Coverage 100% of lines
  and branches on both levels.
- Trial synthesis and the lane count (`runs/trial_synthesis.rst`); the
  planned sizes as trial synthesis corrected them (`doc/specification.rst`).
- Constraints by mode; scan chains stitched by location; clock trees with
  root gates and balanced leaf-gate subtrees; routing, antenna repair, fill
  and GDS on both levels; an ECO stage on the routed database (`flow/eco.tcl`).
- The own checks on both handed-off databases, each seen to fail on a bad
  input (`doc/verification.rst`).
- Hand-off views and their read-back (`make views`, `doc/integration.rst`).
- Both levels signed off at the 1.5:1 outline by one `make signoff` from a
  clean checkout (d867155), each with its own checks passing (reset, all
  eight scan chains, gated share 93.6% on both, idle ratio 5.8% on ASAP7 and
  8.8% on IHP, Vt mix on ASAP7) and power at three corners. Views written by
  `make views` in the same checkout and read back (17 of 17 items on each
  level). The per-corner figures
  are in `doc/integration_figures.rst`, read by the integration notes.
- Release 1.2, the code-range ECO on both levels: the patches, the detector
  and the ECO script (`eco/code_range/`), both ECO configurations at SIGNOFF
  PASS with `[frozen]` ports, pins, pin order, outline, clock tree and
  placement kept and the ECO goals met, the own checks passing on both ECO
  databases, the bench's directed rail case and the hand mutants of the
  clamp (`doc/verification.rst`), design review E1 to E6
  (`doc/design_review.rst`), and the record (`runs/code_range.rst`).

- Release 1.2 rebuilt by one `make signoff` of all four configurations on
  a clean clone of a1cc4f0, followed by `make release` and `make views` in
  the same checkout (Status, Release 1.2).

Open:
- Two mutants survive, one in each of the command's samples, each with an
  argument (`doc/verification.rst`). A lane-clock assertion cannot stand in
  the bench (the command's `bench/inside` rule).

## Release 1.2

Release 1.2 is commit 8885d0d. Its figures come from the `make signoff`
run of a clean clone of a1cc4f0 (Status), which differs from 8885d0d only in
the README line that names the release; the `make signoff` of afc7d83 gave
the same figures, and the commits after afc7d83 add records and documents
only. Its layouts are the databases of the code-range ECO,
`build/LEVEL/code_range/results`, made by `eco/code_range/eco.tcl` from the
released databases of release 1.1.

In the clean clone of a1cc4f0, after its `make signoff`, the commands of
`make release` ran one level at a time (`make release
SIGNOFF_LEVELS=LEVEL`, IHP while the ASAP7 ECO was still being signed off):
they gave `SIGNOFF PASS tap_adapt_asap7: 28 passed`, `SIGNOFF PASS
tap_adapt_asap7_code_range: 29 passed`, `SIGNOFF PASS tap_adapt_sg13g2: 29
passed` and `SIGNOFF PASS tap_adapt_sg13g2_code_range: 30 passed` against
`runs/signoff.csv`. `make views` in the same checkout wrote both levels'
release 1.2 views from the ECO databases, and the read-back gave `read_views tap_adapt_asap7: 17 passed, 0 failed` and `read_views
tap_adapt_sg13g2: 17 passed, 0 failed`.

Earlier, in the checkout of the afc7d83 run, the commands of `make release`
were run one level at a time: for ASAP7 with the records not yet committed on afc7d83,
for IHP at 9f13533, which commits them. They gave `SIGNOFF PASS
tap_adapt_asap7: 28 passed`, `SIGNOFF PASS tap_adapt_asap7_code_range: 29
passed`, `SIGNOFF PASS tap_adapt_sg13g2: 29 passed` and `SIGNOFF PASS
tap_adapt_sg13g2_code_range: 30 passed` against `runs/signoff.csv`. `make
views` wrote both levels' release 1.2 views from the ECO databases, and the
read-back gave `read_views tap_adapt_asap7: 17 passed, 0 failed` and
`read_views tap_adapt_sg13g2: 17 passed, 0 failed`.

To rebuild it from a clean checkout, on a machine with the tools below
(`make signoff` took 4 h 48 min on 15 cores in the clean-clone run of
a1cc4f0):

    make signoff     # the released levels as for release 1.1, then both code-range ECOs, signoff run --record, own checks
    make release     # signoff run --release on all four configurations, against runs/signoff.csv
    make views LEVEL=tap_adapt_asap7
    make views LEVEL=tap_adapt_sg13g2

`make views` writes release 1.2's views; `make views VIEWS_OF=1.1` writes
those of release 1.1 into `build/LEVEL/views-1.1`.

## Release 1.1

Release 1.1 is commit 9cfbe14. Its flow inputs for both levels are those of
d867155, whose clean clone gave the `make signoff` run above; the commits
between them add the bench's reads with a compute reset seen at their
response edge and the run records. `make release`, run in the checkout of
that run after it was brought to 9cfbe14, gave `SIGNOFF PASS
tap_adapt_asap7: 27 passed` and `SIGNOFF PASS tap_adapt_sg13g2: 28 passed`
against `runs/signoff.csv` in 8 min 42 s, with the bench, coverage and
mutant checks run again on the present bench. `make views` wrote both
levels' views from the same databases, read back by
`scripts/read_views.sh`. Tags do not travel with a landing, so the commit is
named here. Release 1.0 was commit 6981e0a.

To rebuild it from a clean checkout of that commit, on a machine with the
tools below (1 h 59 min and 3 h 47 min on 15 cores in the two clean-clone
runs recorded, of d867155 and of 7f9266c):

    make signoff     # both levels to GDS and through the ECO stage, signoff run --record, own checks
    make release     # signoff run --release on both levels, against runs/signoff.csv
    make views LEVEL=tap_adapt_asap7
    make views LEVEL=tap_adapt_sg13g2

The views land in `build/LEVEL/views` and are read back by
`scripts/read_views.sh`. Views, layouts and netlists are build products and
are not committed.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's function checks on both levels and on both
code-range configurations, places both levels, runs `signoff run --early` on
each placed database, and runs the project's floorplan and lane-count
checks. A clean clone of 9f13533 took 14.4 minutes on 15 cores with an
empty HOME (11 passed, 0 failed).

Other targets take `LEVEL=tap_adapt_asap7` (default) or
`LEVEL=tap_adapt_sg13g2`, and `NUM_CORES`:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `eco` | the flow stage by stage under `build/LEVEL`, each from the saved database of the stage before, redone only when its inputs' content changes; `eco` repairs the routed database and writes `build/LEVEL/eco/results`, which sign-off reads |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | `scripts/check_floorplan.tcl` on the placed database |
| `make check-lanes` | `scripts/check_lanes.sh` |
| `make check-reset`, `check-scan`, `check-power`, `check-vt` | the own checks on the database after the ECO stage, or the placed one before routing |
| `make power-corners` | workload and idle power and leakage at slow, typical and fast |
| `make views` | hand-off views of release 1.2 in `build/LEVEL/views` (`VIEWS_OF=1.1` for release 1.1), read back by `scripts/read_views.sh` |
| `make signoff-level` | the level through the ECO stage, `signoff run --record` in full, the own checks and `power-corners` |
| `make code-range-function` | `signoff run --only lock,design,bench,coverage,mutants` on the level's code-range configuration |
| `make code-range-eco` | the patched copy (`build/code_range`), its synthesis, the detector's cells and the code-range ECO on the released database, into `build/LEVEL/code_range/results` |
| `make code-range-timing` | the code registers' and every endpoint's extracted slack, per mode, on the start and on the ECO's result |
| `make code-range-checks`, `code-range-signoff-level` | the own checks on the ECO database; with `signoff run --record` of the code-range configuration before them |
| `make code-range-picture` | `runs/LEVEL_code_range_east.png` |
| `make signoff` | `signoff-level` and then `code-range-signoff-level` for both levels side by side (ASAP7 at 8 threads, IHP at 6, the counts of the recorded runs), then `doc/integration_figures.rst` |
| `make release` | `signoff run --release` on all four configurations |

## Tools

The project needs, as installed on the machine: the `signoff` command (the
project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts
with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog,
KLayout, Python 3, and the asap7 and ihp-sg13g2 kits under `$PDK_ROOT` and
`$FLOW_HOME/platforms`.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/asap7/` and `rtl/sg13g2/` hold the clock-gate wrapper of each kit |
| `model/`, `tb/` | reference model and testbench |
| `doc/` | specification, interface, design review, floorplan, verification, integration notes |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl library, the ECO stage and the per-kit flow files |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `*.limits.toml` are the specification's limits |
| `eco/code_range/` | release 1.2: the patches to the RTL, model and bench, the detector modules, their mapping, the ECO script and its timing and picture scripts |
| `scripts/`, `tests/cases/` | the project's own checks and their bad inputs |
| `runs/` | run table, run records, pictures, the sign-off record |
