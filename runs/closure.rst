Closure at the 1.5:1 outline
============================

Both levels were rebuilt on the RTL of the freeze (27891ec) after the die was
made 1.5:1 (commit 65ee126, ``runs/outlines.rst``). ASAP7 ran at
``NUM_CORES=8`` and IHP at 6, the counts that ``make signoff`` pins. Timing is
setup at the slow corner and hold at the fast corner, in ns, from the flow's
own reports (``reports/clock_tree.txt``, ``global_route.txt``, ``final.txt``)
unless a line says otherwise.

IHP: the cause of the setup miss
--------------------------------

The routed block of flow a5c7afa missed setup by 0.357 ns at sign-off. Read
with the final stage's SPEF at 1.11 times nominal RC, its worst paths all
started at configuration registers::

    u_config/lane_delay[18]  -> gen_lane[3].u_lane/sample_c2[2]                   -0.33
    u_config/update_deadband[5] -> u_update/gen_component[1].threshold_q[30]      -0.07
    u_config/update_dither_en -> u_update/gen_component[4].dither_scaled_q[18]    -0.03

and had three causes:

* The clock. The tree builder had put eight ``delaybuf`` cells
  (``delaybuf_32`` to ``_36``, ``delaybuf_31``, ``u_config/delaybuf_28`` to
  ``_30``) ahead of the configuration gate ``u_config/_476_``, whose registers
  then arrived at 2.61 to 2.67 ns, against 2.19 to 2.25 ns at the lane
  registers that they feed. The clock's skew was 0.456 ns.
* Weak drivers of long wires. One ``sg13g2_nor2_1`` in a select drove 0.093
  pF into lane 3 (0.966 ns in one stage), behind four levels of
  ``sg13g2_buf_1`` fan-out buffers.
* RC. The same database read -0.011 ns with the nominal SPEF and -0.33 ns with
  RC 11% higher: these paths are mostly wire. The flow estimated and repaired
  at nominal RC, and sign-off times the slow corner at 1.12 times nominal.

The update thresholds, ``threshold_q <= deadband + dither_scaled_q``, are a
32-bit ripple sum of alternating ``nand2`` and ``nand3`` cells after
synthesis with ``ABC_AREA = 1``: 5.68 ns of data at global route, more than
the 6.024 ns period less setup (0.35 ns) and uncertainty (0.15 ns).

IHP runs
--------

================================ =========== ================ ================ ===========================
Run                              Tree        Global route     Final            Next
================================ =========== ================ ================ ===========================
a5c7afa flow, old outline        +0.101      -0.313 / -5.687  -0.335 / -3.432  (the starting point)
1: delay buffers removed,        +0.264      -0.305 / -1.562  not routed       112 rebuffer cells in
margin 0.4 ns after the tree                                                   chains, 28 in a row (3.4 ns)
2: no rebuffering after the      +0.166      -0.333 / -4.466  not routed       the threshold sum is the
tree, chains removed                                                           worst path
3: configuration registers       --          -0.318 (repair)  not routed       killed before the report
to the earliest register
4: thresholds 0.484 ns later     +0.264      +0.011 / 0.000   -0.262 / -2.586  select and dither paths
(160 ``sg13g2_buf_1``)                                        hold -0.005      lose 0.27 ns to RC
5: configuration gates moved up  --          -0.032 / -0.033  not routed       dropped, no gain
the tree (2 moves)
6: estimates at sign-off RC      +0.034      -0.143 / -3.267  -0.178 / -0.276  kept; ECO for the rest
(1.11 and 0.89 per corner)                                    hold -0.004
================================ =========== ================ ================ ===========================

Rows give WNS / TNS. Runs 1 to 4 estimate at nominal RC, run 6 at the scaled
RC, so its global-route figure reads the sign-off corner. Kept: the delay
buffers off late subtrees (skew 0.456 to 0.331 ns, mean 2.391 to 2.262 ns at
the tree), the 0.5 ns of useful skew on the thresholds, whose compare has 2 ns
to spare (``flow/sg13g2/clock.tcl``), and the scaled estimates
(``flow/sg13g2/rc.tcl``). Timing-driven global placement and a copy of each
lane's delay register in each segment row were not tried: the first would
need the floorplan's port buffers held by hand, and the second is an RTL
change, for which the die limit of 1,045,000 um2 leaves 470 um2.

The ECO stage
-------------

The separate ECO stage of f927353 had started its incremental routing from
311,000 router markers on IHP and stopped on DRT-1010. Its steps were run
again on the IHP database of a5c7afa without any edit: with
``extract_parasitics`` in the session the router stopped at once::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1241.28, 809.34) end=(1224, 809.76), layer Metal3 on net tap_q[8]

and with the final stage's SPEF read instead it gave 190 markers after its
first pass, as a normal round does. ``flow/eco.tcl`` reads the SPEF.

On run 4's database (-0.262 ns) the ECO first used ``repair_design`` too. It
split the five nets that the flow counts over IHP's fanout limit of 8, each
because of antenna diodes, which sign-off leaves out. The SPEF did not cover
the new wires, and after routing one ``sg13g2_buf_1`` drove 0.22 pF::

    fanout9379/X (sg13g2_buf_1)   0.222 pF   1.401 ns slew   1.220 ns
    slow setup WNS -1.140 TNS -57.220

so IHP's ECO repairs timing only. Without it, with a 0.1 ns margin, the
same database was repaired to +0.096 ns on the SPEF (41 cells resized, 14 pin
swaps, 25 hold buffers, antennas clean after one more round) and read
-0.103 ns (TNS -0.401 ns) after rerouting and extraction at 1.12 times
nominal RC. The margin is now 0.2 ns.

On ASAP7, ``repair_design`` in the ECO session times routed nets by
wire-load models (``EST-0027``) and left the one slew miss unchanged. The ECO
now splits each net whose far loads miss the slew limit, with a buffer of the
driver's kind at their centroid. With the flow's 10 ps hold margin the ECO
added 87 hold buffers on scan paths and took 12 minutes a routing pass, so it
mends only hold below 0.

ASAP7
-----

The ASAP7 level was rebuilt on the new outline with the flow of a5c7afa:

==================================== ================ ================ =========================
Run                                  Global route     Final            Slew misses (final)
==================================== ================ ================ =========================
65ee126                              0.0 / 0.0,       +15.0 ps,        24 pins, 341 ps against
                                     hold +10.0 ps    hold +1.5 ps     320 ps
65ee126 with ``SLEW_MARGIN = 10``    0.0 / 0.0,       +15.0 ps,        33 pins, 367 ps (taken
                                     hold +10.0 ps    hold +2.8 ps     back)
==================================== ================ ================ =========================

Every miss is a load of one net, ``u_gradient/net2869``: a ``BUFx24`` at
SLVT, the strongest driver of its footprint, with 73 ``OAI21x1`` loads over
30 um of M2 (70 to 92 fF). The Vt step can only swap flavours, and its report
now counts the drivers still over a limit. The ECO stage splits the net.
The Vt mix after the final stage was 85.6% RVT and 0.7% SLVT.

Sign-off
--------

``make signoff`` ran on a clean clone of ebe8174 (started at cbbda1a, whose
flow inputs are the same; the three ECO files were brought to ebe8174 before
either level reached its ECO stage). IHP, with the estimates at 1.12 and 0.88
and the 0.2 ns ECO margin, read -0.226 ns at global route, +0.072 ns after
the final stage and +0.151 ns after the ECO. Sign-off met setup, and failed
three items, each fixed at 5f06bc4:

* ``slack``: "nothing fails under the pending row", so the IHP setup row left
  ``signoff/pending``.
* ``clocks``: 203 ps of clock slew at the typical corner against 150 ps on
  136 threshold registers, whose leaf nets each hung on one
  ``sg13g2_buf_1`` of the delay chain. The chain now grows upstream from an
  ``sg13g2_buf_4`` next to the registers.
* ``ir``: "power.sources ... lies on no wire of VDD": the committed feed
  points were those of the old outline. They were copied again from the
  floorplan stage, and ``make signoff-level`` now fails when they differ.

ASAP7 failed ``clocks`` on port skew: ``u_input/residual_valid`` at 0.190 ns
against a mean of 0.360 ns at SS, 2 of 275 port registers over 0.05 ns. The
tree step takes delay buffers off the ungated subtree to bring the port
registers to the mean, and reached ports through buffers and inverters only,
so it missed the two stream valid registers behind their synchronous-reset
gates and took 11 of 12 buffers off. It now follows ports through any
combinational cell (0c2f97e), and at the tree took 4 off with the port
registers within 29.8 ps of the mean. Everything else passed on ASAP7, and
its ECO split the slew net (24 misses to none, setup +14.9 ps, hold +1.1 ps).

``make signoff-level LEVEL=tap_adapt_sg13g2`` on a clean clone of 5f06bc4:

=================== ================ ============================================
Stage               Slow setup       Fast hold, other
=================== ================ ============================================
clock tree          +0.227 / 0.000   +0.050; skew 0.791 ns with the 0.521 ns of
                                     useful skew on the thresholds (200 buffers)
global route        -0.234 / -4.266  +0.047
final               -0.023 / -0.023  +0.024
ECO (290 cells,     +0.172 / 0.000   +0.043; router and antenna clean
557 nets routed)
sign-off            +0.1735          +0.0420; **SIGNOFF PASS tap_adapt_sg13g2:
                                     27 passed**
=================== ================ ============================================

Sign-off's figures for IHP: power 59.92 mW on the workload at the typical
corner, static drop 0.457% (VDD) and 0.454% (VSS), die 1,251.68 x 834.50 um
(1.4999:1, 1,044,527 um2), 46,805 placed cells. The reset and scan checks of
``signoff-level`` passed on the ECO's database (all eight chains shift 256
bits). The run's ``check-power`` and ``power-corners`` were stopped by
mistake with the ASAP7 run of ebe8174 and were run again on their own, on
the same database: gated share 93.6%, idle ratio 8.8% (5.305 of 60.171 mW),
workload power 49.56, 59.92 and 73.88 mW at slow, typical and fast. In the
same checkout ``make views`` wrote the views, whose read-back gave
``read_views tap_adapt_sg13g2: 17 passed, 0 failed``, and ``signoff run
--release`` gave ``SIGNOFF PASS tap_adapt_sg13g2: 28 passed``.

The ASAP7 checkout of that run was then brought to 0c2f97e and ``make
signoff-level LEVEL=tap_adapt_asap7`` run in it at 8 threads. Synthesis,
floorplan and placement were up to date (their inputs are unchanged), and
every stage from the tree on was redone:

=================== ================ ============================================
Stage               Slow setup (ns)  Fast hold (ns), other
=================== ================ ============================================
clock tree          --               ungated chain of 12 buffers, 4 removed, port
                                     registers within 29.8 ps of the mean
global route        +0.0046          +0.010; 36,709 cells, 4,997 um2, 61.8%
final               +0.0150          +0.0026; 33 slew misses on the one net;
                                     85.4% RVT, 0.7% SLVT
ECO (1 net split,   +0.0151          +0.0020; no slew miss, router clean
32 nets routed)
sign-off            +0.0151          +0.0025; **SIGNOFF PASS tap_adapt_asap7:
                                     26 passed**
=================== ================ ============================================

Sign-off's figures for ASAP7: port skew 30.0 ps (0 of 275 port registers
over 50 ps), clock slew 35.3 ps at TT, power 14.19 mW on the workload at TT,
static drop 0.463% (VSS) and 0.626% (VDD) with the bump feed points, die
115.479 x 76.985 um (1.5000:1, 8,890.2 um2), 36,719 placed cells.

In the same checkout ``signoff-level``'s own checks passed (reset 10 of 10,
all eight chains, gated share 93.6%, idle ratio 5.8%, 85.4% RVT and 0.7%
SLVT), ``power-corners`` gave 11.51, 14.19 and 18.85 mW on the workload at
SS, TT and FF, ``signoff run --release`` gave ``SIGNOFF PASS
tap_adapt_asap7: 27 passed``, and ``make views`` wrote the views, whose
read-back gave ``read_views tap_adapt_asap7: 17 passed, 0 failed``.
``doc/integration_figures.rst`` was written from both levels' reports.

The pictures in ``runs/`` are those of these runs: the ASAP7 layout after
the ECO and its global-route congestion from the run of 0c2f97e, the IHP
layout after the ECO and its global-route congestion from
the run of 5f06bc4.

One ``make signoff`` from a clean checkout
------------------------------------------

``make signoff`` was run once on a clean clone of d867155, with an empty
HOME and nothing in ``build/``. It rebuilt both levels from the RTL to GDS
and through the ECO stage, side by side (ASAP7 at 8 threads, IHP at 6), ran
``signoff run --record`` in full on each, then the own checks and
``power-corners``, and wrote ``doc/integration_figures.rst``. It ended with
exit status 0 after 1 h 59 min 20 s (7,161 s) on 15 cores, at a peak of
15.1 GB resident::

    SIGNOFF PASS tap_adapt_asap7: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tap_adapt_sg13g2: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record

The lock item is not applicable in a clone that has no lock beside it. The
same command's ``--only lock`` on each level passed in the project's own
checkout (2 of 2 items each).

=================== ==================== ===================== =======================
Stage               Figure               tap_adapt_asap7       tap_adapt_sg13g2
=================== ==================== ===================== =======================
global route        slow setup, hold     +0.0046, +0.0100      -0.234, +0.047
final               slow setup, hold     +0.0150, +0.0026      -0.023, +0.024
ECO                 slow setup, hold     +0.0151, +0.0020      +0.172, +0.043
ECO                 changes              1 net split, 32 nets  290 cells, 557 nets
                                         routed again          routed again
sign-off            setup, hold          +0.0151, +0.0025      +0.1735, +0.0420
sign-off            power (workload, TT) 14.19 mW              59.92 mW
sign-off            placed cells         36,719                46,805
sign-off            die                  115.479 x 76.985 um   1,251.680 x 834.500 um
                                         (8,890.2 um2, 1.5000) (1,044,527 um2, 1.4999)
sign-off            port skew            30.0 ps               213.5 ps
sign-off            clock slew (TT)      35.3 ps               88.3 ps
sign-off            static drop          0.626%                0.457%
sign-off            mutants, coverage    29 of 30 (96.7%),     29 of 30 (96.7%),
                                         100% lines, branches  100% lines, branches
=================== ==================== ===================== =======================

The own checks of ``signoff-level`` passed on both handed-off databases:

=================== ================================ ================================
Check               tap_adapt_asap7                  tap_adapt_sg13g2
=================== ================================ ================================
check-reset         10 passed, 0 failed              10 passed, 0 failed
check-scan          8 chains, 256 bits each as sent  8 chains, 256 bits each as sent
check-power         gated 93.6%, idle ratio 5.8%     gated 93.6%, idle ratio 8.8%
check-vt            85.4% RVT, 0.7% SLVT             not run (no Vt flavours)
power-corners       11.51, 14.19, 18.85 mW           49.56, 59.92, 73.88 mW
                    (SS, TT, FF)                     (slow, typical, fast)
=================== ================================ ================================

Every figure equals that of the per-level runs above (IHP at 5f06bc4, ASAP7
at 0c2f97e). The IHP database is the same file (SHA-256 55651c72...), so
detailed routing repeated exactly at 6 threads. The ASAP7 database differs
in its bytes from that of 0c2f97e, which was rebuilt from the clock tree on
in an older checkout, with the same figures. The pictures in ``runs/`` are
equal, byte for byte, to those that this run wrote (ASAP7 layout after the
ECO and global-route congestion, IHP the same).

After the run, ``make views`` in the same checkout wrote both levels' views
from the same databases, and their read-back gave ``read_views
tap_adapt_asap7: 17 passed, 0 failed`` and ``read_views tap_adapt_sg13g2: 17
passed, 0 failed``.

The checkout was then brought to 9cfbe14, which adds the bench's reads with
a compute reset seen at their response edge and these records, and ``make
release`` ran ``signoff run --release`` on both levels against
``runs/signoff.csv`` in 8 min 42 s. It gave ``SIGNOFF PASS tap_adapt_asap7:
27 passed`` and ``SIGNOFF PASS tap_adapt_sg13g2: 28 passed``, with the bench,
coverage and mutant checks run on the new bench (100% of lines and
branches, 29 of 30 mutants caught on each level).

Rebuilds of release 1.1
-----------------------

One ``make signoff`` on a clean clone of 7f9266c, with the lock beside it,
exited 0 with ``SIGNOFF PASS`` on both levels (27 and 28 passed, the lock
check included). Every figure equalled those above, and ``runs/signoff.csv``
came out unchanged. It took 3 h 47 min on 15 cores, against 1 h 59 min for
the clean clone of d867155, so the rebuild time is given as that range.

On a new machine, whose build folder started empty, both levels were built
again from the RTL through the ECO stage at 8 and 6 threads, and ``make
signoff`` at afc7d83 (which also ran the release 1.2 configurations,
``runs/code_range.rst``) gave ``SIGNOFF PASS tap_adapt_asap7: 27 passed``
(setup +0.0151 ns, hold +0.0025 ns) and ``SIGNOFF PASS tap_adapt_sg13g2: 28
passed`` (+0.1735 ns, +0.0420 ns), with every own check passing and power at
11.51, 14.19 and 18.85 mW (ASAP7) and 49.56, 59.92 and 73.88 mW (IHP) at the
slow, typical and fast corners. The IHP database is again the file with
SHA-256 55651c72... The rows that ``runs/signoff.csv`` held for both levels
came out unchanged. Version 1.6d of the sign-off command records 11 more
figures for each level (areas, slack, power and exception counts), which
``--record`` added.

The ``make signoff`` of a clean clone of a1cc4f0, with the lock beside it,
rebuilt both released levels again before running the release 1.2 ECOs
(``runs/code_range.rst``, Clean checkout). It gave ``SIGNOFF PASS
tap_adapt_asap7: 27 passed`` and ``SIGNOFF PASS tap_adapt_sg13g2: 28
passed`` with the figures above, every own check passing, ``runs/signoff.csv``
unchanged and the IHP database again the file with SHA-256 55651c72... The
whole run, the two ECO configurations included, took 4 h 48 min on 15 cores.
