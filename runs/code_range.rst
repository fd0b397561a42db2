Code-range ECO (release 1.2)
============================

Release 1.2 clamps the tap codes at -63 and +63 (specification, Update rule).
The change is made as a functional ECO on the routed databases of release 1.1,
the results of the ECO stage (``build/LEVEL/eco/results``), which were rebuilt
from the checkout at the thread counts of ``make signoff`` (ASAP7 8, IHP 6).
The ECO ran at the same counts. Slack is in ns, setup at the slow corner and
hold at the fast corner, from ``eco/code_range/c7_timing.tcl`` with the
parasitics that each database's final report extracted
(``make code-range-timing``), unless a line names the sign-off command.

The patch
---------

Only bit 0 of a code's next value changes, since every result that was -64
(``1000000``) becomes -63 (``1000001``). ``eco/code_range/tap_adapt_update.patch``
makes the clamp symmetric in the RTL, and the patched copy is synthesized with
the released settings for the equivalence proof. The layout gets the same
function by hand, from two modules in ``eco/code_range/code_clamp.sv``:

* ``code_clamp_lane``, one for each of the 8 gradient components, decodes
  from the move flags, the ``STEP`` flops and the compute reset whether the
  bank's codes can load this cycle and how far they step down.
* ``code_clamp``, one for each of the 32 code registers, flags a result of
  -64 or less: the code lies in -64 to -57 (bits 6:3 are ``1000``) and its
  bits 2:0 are at most the step down.

``eco/code_range/map.tcl`` maps both with Yosys to the kit's cells (ASAP7
RVT, with the flow's dont-use list). ``code_clamp`` takes 5 cells on ASAP7
and 9 on IHP, ``code_clamp_lane`` 8 and 7.

Timing before the edit
~~~~~~~~~~~~~~~~~~~~~~

The detector cannot read the next-value nets. On the released databases the
registers' data inputs had this slack (functional mode; in shift mode the
scan multiplexer's data path is timed, with 34 ns to spare on IHP, and ASAP7
times no path to these inputs):

=========================== ============ ============ ============ ============
Inputs                      ASAP7 setup  ASAP7 hold   IHP setup    IHP hold
=========================== ============ ============ ============ ============
bit 0 of the I codes        0.0152       0.0286       0.535        0.301
bit 0 of the Q codes        0.0183       0.0333       0.434        0.311
bits 1 to 6, worst          0.0155       0.0154       0.397        0.276
move flags                  0.1466       0.0305       1.018        0.294
every endpoint              0.0151       0.0025       0.172        0.043
=========================== ============ ============ ============ ============

The worst bit-0 input of ASAP7 (``code_i[84]``) arrives through
``u_config/update_step[2]`` and a chain of ``INVx1`` cells at fanouts of 13,
and ends in a ``NOR2x1``. An ``OR2x2`` in series takes about 25 ps at SS, and
a detector of the next value adds its own levels ahead of that. On IHP bits 1
to 6 leave 0.397 ns, against the flow's setup margin of 0.2 ns for new logic.
The detector therefore reads the code flop outputs and the flags, which are
stable from the start of the cycle (design review, E6).

How bit 0 takes the flag
~~~~~~~~~~~~~~~~~~~~~~~~

On ASAP7, where a register's bit-0 setup slack was under 45 ps, the last gate
of its bit 0 is rebuilt with the flag as one more input, so the path keeps its
depth: a ``NOR2`` becomes an ``OAI21x1`` with the flag inverted, an ``OA21``
an ``AO221x2``, an ``AND2`` an ``AO21x2``, all SLVT. The old gate is removed,
and the new one is placed on its site. That applied to 12 registers, with
slack from 15.2 to 39.7 ps. The other 20, and all 32 on IHP, get an OR2 in
series with bit 0 (``OR2x2`` SLVT, ``sg13g2_or2_1``).

The edit
--------

``eco/code_range/eco.tcl`` runs on the released database with every start
cell and net dont_touch and every placed start cell locked:

#. one buffer each on the compute reset and the three ``STEP`` flop outputs,
   so that the lane modules load each start net once;
#. the 8 lane modules, the 32 detectors and the bit-0 gates, placed at their
   registers;
#. on IHP, new loads that take a start net over the fanout limit of 8 move to
   the code register's port buffer output, which carries the same value;
#. ``repair_design`` and ``detailed_placement`` on the new cells;
#. the wires of every net whose pins changed are removed, then incremental
   global routing, fill, detailed routing with the route stage's settings,
   and on IHP antenna repair;
#. the start cells are unlocked, the database is written, and the final
   report extracts it in a session of its own.

================================== ============ ============
Figure                             ASAP7        IHP
================================== ============ ============
cells placed by the script         268          380
of them repair buffers             0            8
bit-0 gates rebuilt (removed)      12           0
OR2 gates in series with bit 0     20           32
nets whose pins changed            553          665
  of them new                      256          388
  of them start nets, rewired      297          277
nets routed again (sign-off)       781          942
  of them neighbours               228          277
detailed routing violations        0            0
antenna violations                 n/a          0
================================== ============ ============

The sign-off command's ``frozen`` check counts ``cells_added``,
``cells_removed`` and ``nets_rerouted``. A rerouted net is any net whose
shapes differ from the start, so it is the nets whose pins changed plus the
neighbours that the detailed router ripped up and routed again. The goals of
both configurations are the figures of these runs: ``cells_added`` at most
268 and 388, ``nets_rerouted`` at most 781 and 942, and ``cells_moved`` 0.
The 12 removed ASAP7 gates are listed under ``[frozen]`` ``except``, with the
reason, since ``placement`` counts a removed cell.

Runs
----

IHP, first run. The sign-off command failed ``electrical`` on one pin::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_update/code_q[82]$_SDFFE_PP0P_/Q 9 (at most 8)

The register's Q net had 8 loads and got its detector's input as a ninth.
``repair_design`` cannot split a net that is dont_touch. Every other check
passed, with 388 cells added and 929 nets rerouted.

IHP, second run. The new load went behind a buffer of its own. That left the
net at 9 loads (the buffer in place of the load), and the buffer had the name
of its net, so Yosys stopped on the written netlist (``Cannot add cell
`\eco_clamp_fanout_1' because a signal with the same name was already
created``) and nine checks could not run.

IHP, third run. The new load moved to the register's port buffer output
(``tap_q[82]``, one load before), which carries the same value::

    net4743: 9 loads, 1 new ones moved to tap_q[82]
    388 new cells after repair, 665 nets routed again (277 had wires)

ASAP7 ran twice, before and after the fanout step was added (ASAP7 has no
fanout limit, so the step does nothing there). Both runs gave the same report
and the same extracted timing::

    268 cells added, 20 gates in series with bit 0, 12 bit-0 gates rebuilt
    rebuilt u_update/_10200_ (NOR2x1_ASAP7_75t_R) before u_update/code_i\[84\]$_SDFFE_PP0P_, slack 15.219
    268 new cells after repair, 553 nets routed again (297 had wires)

No repair round was needed: the new logic kept the flow's margins (ASAP7
setup 5 ps and hold 0, IHP 0.2 ns and 0.05 ns) at the first extraction of
each final run.

Timing after the edit
~~~~~~~~~~~~~~~~~~~~~

Flow extraction, functional mode, before and after:

=========================== ================= ================= ================= =================
Inputs                      ASAP7 setup       ASAP7 hold        IHP setup         IHP hold
=========================== ================= ================= ================= =================
bit 0 of the I codes        0.0152 / 0.0081   0.0286 / 0.0271   0.535 / 0.278     0.301 / 0.314
bit 0 of the Q codes        0.0183 / 0.0172   0.0333 / 0.0318   0.434 / 0.334     0.311 / 0.331
every endpoint              0.0151 / 0.0070   0.0025 / 0.0028   0.172 / 0.172     0.043 / 0.043
=========================== ================= ================= ================= =================

In shift mode the figures did not change on ASAP7 (setup 0.858, hold
-0.0014 on both databases) or on IHP (setup 4.752, hold 0.043). The ASAP7
shift hold of -1.4 ps is the flow's extraction, which holds one corner. The
sign-off command reads +2.5 ps on the released database and +2.8 ps on the
result, with its own extraction.

On ASAP7 a start path lost 8 ps. The worst setup path, from
``u_config/update_step[2]`` to ``u_update/code_i[88]`` (bit 4), had 15.5 ps
and has 7.0 ps. The step tap adds 0.93 fF to the flop's QN net (2.83 to
3.76 fF), which slows the flop by 5.3 ps and the ``INVx1`` after it by 3.5 ps.
The load is a ``BUFx2`` input (0.51 fF) and its wire. Each lane module needs
the step, and the step flop is a start cell that the ECO may not resize. The
path still meets timing, with no limit changed. Hold lost nothing (2.5 to
2.8 ps at the fast corner).

Sign-off
--------

The figures below come from ``make signoff`` at commit afc7d83, in the
checkout that built the stages above, which it reused (their inputs' hashes
matched). Slack is the sign-off command's, with its own extraction, over
both modes and every corner.

=================================== ====================== ======================
Figure                              ASAP7                  IHP
=================================== ====================== ======================
verdict                             PASS, 28 passed        PASS, 29 passed
setup, release 1.1 / 1.2 (ns)       +0.0151 / +0.0070      +0.1735 / +0.1731
hold, release 1.1 / 1.2 (ns)        +0.0025 / +0.0028      +0.0420 / +0.0421
placed cells, 1.1 / 1.2             36,719 / 36,975        46,805 / 47,193
cell area, 1.1 / 1.2 (um2)          4,997.9 / 5,024.9      700,797 / 704,441
power at TT, 1.1 / 1.2 (mW)         14.191 / 14.192        59.925 / 59.926
cells added, removed, moved         268, 12, 0             388, 0, 0
nets rerouted                       781                    942
=================================== ====================== ======================

``frozen`` kept ports, pins, pin order, outline, clock tree and placement on
both levels, the 12 ASAP7 gates under ``except`` aside. ``equiv`` proved each
layout against the synthesized patched copy, and ``rtl`` against the patched
Verilog. The own checks passed on both ECO databases (``doc/verification.rst``,
Own checks), and the per-corner timing and power of all four databases are in
``doc/integration_figures.rst``.

Pictures
--------

``runs/tap_adapt_asap7_code_range_east.png`` and
``runs/tap_adapt_sg13g2_code_range_east.png`` show the east part of each
result, written by ``make code-range-picture`` from the database and the list
of new cells that the ECO writes (``reports/code_range_cells.txt``). The new
cells are highlighted: the detectors and bit-0 gates along the code registers
at the east edge, the lane modules beside the move flags, and the reset and
step buffers at their drivers.

Clean checkout
--------------

``make signoff`` ran once on a clean clone of a1cc4f0 (release 1.2's files;
only the README line that names the release differs from 8885d0d), with the
lock beside it, an empty HOME and nothing in ``build/``. It rebuilt both
released levels from the RTL to GDS and through the ECO stage side by side
(ASAP7 at 8 threads, IHP at 6), ran each code-range ECO on its level's
result, ran ``signoff run --record`` in full on all four configurations, then
the own checks and ``power-corners`` on each database, and wrote
``doc/integration_figures.rst``. It exited 0 after 4 h 48 min 28 s (17,308
s) on 15 cores; memory in use on the machine peaked at 18.8 GB (sampled every
30 s)::

    SIGNOFF PASS tap_adapt_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tap_adapt_sg13g2: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS tap_adapt_asap7_code_range: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tap_adapt_sg13g2_code_range: 29 passed; not applicable: macros, rebuilt, levels, faults, record

The lock item passed in each of the four runs (2 of 2 items), and ``frozen``
and ``goals`` passed on both ECO configurations. The ECO reports were those
of the runs above: on ASAP7 ``268 new cells after repair, 553 nets routed
again (297 had wires)``, on IHP ``388 new cells after repair, 665 nets routed
again (277 had wires)``, with no repair round.

=================================== ====================== ======================
Figure                              ASAP7                  IHP
=================================== ====================== ======================
setup, release 1.1 / 1.2 (ns)       +0.0151 / +0.0070      +0.1735 / +0.1731
hold, release 1.1 / 1.2 (ns)        +0.0025 / +0.0028      +0.0420 / +0.0421
placed cells, 1.1 / 1.2             36,719 / 36,975        46,805 / 47,193
power at TT, 1.1 / 1.2 (mW)         14.191 / 14.192        59.925 / 59.926
cells added, removed, moved         268, 12, 0             388, 0, 0
nets rerouted                       781                    942
=================================== ====================== ======================

Every figure equals that of the afc7d83 run above. The own checks passed on
all four databases: ``check_reset`` 10 passed, ``check_scan_shift`` 8 passed
(all eight chains), ``check_idle_power`` 4 passed and, on ASAP7,
``check_vt_mix`` 3 passed (85.4% RVT and 0.8% SLVT on the ECO database).
``runs/signoff.csv`` came out unchanged, and ``doc/integration_figures.rst``
changed only in the commit that it names. The IHP released database is again
the file with SHA-256 55651c72...

In the same checkout, ``make release SIGNOFF_LEVELS=tap_adapt_sg13g2`` (begun
while the ASAP7 ECO was still being signed off) gave ``SIGNOFF PASS
tap_adapt_sg13g2: 29 passed`` and ``SIGNOFF PASS tap_adapt_sg13g2_code_range:
30 passed`` in 30 min 52 s, and ``make release SIGNOFF_LEVELS=tap_adapt_asap7``
gave ``SIGNOFF PASS tap_adapt_asap7: 28 passed`` and ``SIGNOFF PASS
tap_adapt_asap7_code_range: 29 passed`` in 26 min 9 s. ``make views`` then wrote both levels'
release 1.2 views from the ECO databases (IHP in 3 min 51 s, ASAP7 in 6 min
19 s), and the read-back gave ``read_views tap_adapt_asap7: 17 passed, 0
failed`` and ``read_views tap_adapt_sg13g2: 17 passed, 0 failed``.

What was not done
-----------------

* The record's own per-mode timing is the flow's extraction. The sign-off
  command's slack is from its own extraction.
* The ECO was judged on databases rebuilt in this checkout, not on the files
  of an earlier machine. The clean-checkout run rebuilt them again and gave
  the same figures.
