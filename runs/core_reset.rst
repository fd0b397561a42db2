Compute-reset view and request clear (release 1.3)
==================================================

Release 1.3 mends two faults of release 1.2 in the APB domain's handling of
``rst_n`` and is an ECO on each level's release 1.2 database
(``build/LEVEL/code_range/results``), made by ``make core-reset-eco`` with
``eco/core_reset/eco.tcl`` and the kit's settings in ``eco/core_reset/``.
The RTL, model and bench changes are patches in ``eco/core_reset/`` that
``make core-reset-copy`` applies after release 1.2's to a copy in
``build/core_reset``. The spare-cell ECO (``runs/spares.rst``) is set aside
and is not part of this release.

Faults
------

A commit judged at pclk edge J with a short ``rst_n`` pulse in its access
phase (ASAP7 clocks: J at 252.0 ns, ``rst_n`` low from 253.7 to 254.6 ns)
completed at J+1 without ``pslverr``, which is right, but its request rose
at J+1. The APB view of the reset (``core_reset_delayed && !core_reset_n_sync``)
had sampled the synchroniser only at that edge, so it could not stop the
request, and dropped it one pclk later. The compute domain had left its own
reset two clk edges after ``rst_n`` rose, saw the request low, re-armed, and
took the request's one-pclk-period high level. ``STATUS`` then read
0x00000003 where 0x00000002 is right, and with ``FREEZE`` clear windows
started. A read request could rise in the same way.

In the pclk cycle after the synchroniser released, ``core_reset_delayed``
was still 1, so a new fall of ``rst_n`` raised the view at once through the
synchroniser's asynchronous clear. It reached ``access_error``, the
``STATUS`` read data and the resets of the request and holding registers
between pclk edges. A ``COMMIT`` judged at the next edge completed with
``pslverr`` and no wait state, where it must complete without error and be
cancelled.

Change
------

``reset_view_sync`` is a second pclk synchroniser of ``rst_n`` whose first
stage clears at once and whose second stage has no clear. Its output changes
only at pclk edges, asserts at the first edge after ``rst_n`` falls and
releases at the second edge after it rises, as the old view did, and every
decision of the APB domain uses it. The registers that the decisions read
keep their logic (``commit_pending``, ``read_pending``), and a copy of each
(``commit_req``, ``read_req``), cleared asynchronously by the existing pclk
synchroniser, drives the crossing. The copy stays low from the fall of
``rst_n`` until that synchroniser releases, so no request rises after a
pulse that the view has not yet caught. The failing alternatives are in
``doc/design_review.rst`` (C1 to C4).

The ECO makes the change by hand on the routed database, the old cells and
nets held:

- the view's first stage is a copy of ``u_pclk_core_reset``'s first stage,
  beside it, on the same nets,
- the old view register becomes the view's second stage (renamed to the
  resynthesized name ``u_pclk_core_view/reset_seen$_DFF_P_``), its D taken
  from the new first stage (ASAP7, whose flops drive only QN, directly, and
  IHP through the inverter that fed it before),
- the gate inputs that read ``core_reset_n_sync`` (ASAP7) or its inverse
  (IHP) in the old view's term are tied to the value at which that term
  gives the new view (a TIELO on ASAP7's NOR2 and OR2, a TIEHI on IHP's
  NAND2), so those gates now act as an inverter or buffer of the view,
- the old request registers are renamed to ``commit_pending`` and
  ``read_pending``, and a new flop with an asynchronous clear (ASAP7
  ``DFFASRHQNx1``, IHP ``sg13g2_dfrbpq_1``) on each one's D and clock net
  drives its synchroniser. On ASAP7 a copy of the inverter between register
  and synchroniser goes with it, since the old inverter's output also feeds
  the decisions.

Names come from the resynthesized copy (``files.synth``), so ``equiv``
compares registers of the same name.

Tests
-----

``test=core_reset`` now also runs ``core_reset_pulse`` and
``core_reset_view`` (``doc/verification.rst``), since the bench keeps twelve
runs. Each case also runs alone. With the patched bench and model on the
release 1.2 RTL (``build/code_range/rtl``), ``signoff run ... --only
design,bench``:

=========================== ========================================================================
Run                         First failure on the release 1.2 RTL
=========================== ========================================================================
ASAP7 ``core_reset``        ``read 0x008 at 17807.673 ns: STATUS.CONFIG_VALID 1, expected 0``
ASAP7 ``core_reset_pulse``  ``read 0x008 at 442.673 ns: STATUS.CONFIG_VALID 1, expected 0``
ASAP7 ``core_reset_view``   ``write 0x00c at 942.673 ns: commit completed with pslverr``
IHP ``core_reset``          ``read 0x008 at 159410.173 ns: STATUS.CONFIG_VALID 1, expected 0``
IHP ``core_reset_pulse``    ``read 0x008 at 1770.173 ns: STATUS.CONFIG_VALID 1, expected 0``
IHP ``core_reset_view``     ``write 0x00c at 4990.173 ns: commit completed with pslverr``
=========================== ========================================================================

On the patched RTL both levels' configurations pass ``design`` (14 of 14)
and ``bench`` (16 of 16). The first IHP run stopped on the bench's watchdog
(``core_reset still running at 180720.0 ns``), 30,000 clk cycles, since the
run now holds three cases; its watchdog is 60,000 cycles. ``make
core-reset-function`` passed lock, design, bench, coverage and mutants on
both levels.

The read cases of ``core_reset_pulse`` pass on the release 1.2 RTL too,
because a gradient read after a compute reset returns 0 whether or not the
compute domain acted on the request, so they only guard the outcome at the
ports.
The mutant samples of both levels caught 29 of 30 (one proved equivalent)
and 19 of 20 control mutants, with coverage at 100% of 391 lines and 176
branches. The survivors are the two of earlier releases
(``doc/verification.rst``): the APB domain-reset guard of ``read_start``
inverted (``tap_adapt_apb.sv`` line 249 in the patched copy) and the dither
load's condition in ``tap_adapt_update``.

ECO runs
--------

The first IHP run stopped in sign-off's netlist reader: the tie cell and its
net were both named ``eco_core_reset_tie_high`` (``Cannot add cell
`\eco_core_reset_tie_high' because a signal with the same name was already
created``). The net is now ``eco_core_reset_high``. The second run's report
(``build/LEVEL/core_reset/reports/core_reset.txt``):

.. code-block:: text

   view first stage u_pclk_core_view/first_stage$_DFF_PN0_ beside u_pclk_core_reset/first_stage$_DFF_PN0_
   tied high: u_apb/_1210_/A
   renamed u_apb/core_reset_delayed$_DFF_P_ to u_pclk_core_view/reset_seen$_DFF_P_
   renamed u_apb/commit_req$_SDFFE_PP0P_ to u_apb/commit_pending$_DFF_P_
   u_apb/commit_req$_DFF_PN0_ drives u_commit_handshake/u_req_sync/first_stage$_DFF_P_/D
   renamed u_apb/read_req$_SDFF_PP0_ to u_apb/read_pending$_DFF_P_
   u_apb/read_req$_DFF_PN0_ drives u_read_handshake/u_req_sync/first_stage$_DFF_P_/D
   4 cells added, 0 removed
   4 new cells after repair, 15 nets routed again (11 had wires)

The detailed router ended with 0 violations and the antenna check with 0.
``frozen`` counts the three renamed registers as removed and added, so the
goals are 3 removed and 7 added, with 65 nets whose shapes differ; the names
are listed under ``[frozen]`` ``except`` with that reason.

On ASAP7 the edits were tried on the placed database (``RS_TRY``), which
reported the view's first stage, TIELO on ``u_apb/_1990_/B`` and
``u_apb/_1467_/B``, the removal of ``u_apb/_2795_``, the three renames, and
each request copy driving its synchroniser through a copy of the inverter
between them (7 cells added, 1 removed). The ECO on the routed database is
described under ASAP7 ECO below.

Timing
------

``make core-reset-timing`` on IHP, extracted, start (release 1.2) against
result, worst endpoint (ns):

====== ====== ====== ======= ========
Mode   Corner Check  Start   Result
====== ====== ====== ======= ========
func   slow   setup  0.1719  0.1718
func   fast   hold   0.0430  0.0429
shift  slow   setup  4.7521  4.7520
shift  fast   hold   0.0430  0.0429
====== ====== ====== ======= ========

The largest single change is at ``u_apb/reset_delay[2]$_SDFF_PP0_/SCD``, whose
fast hold slack fell by 42.9 ps and stays above the worst. Six endpoints
carry new names. With ``scan_en`` free in the shift mode
(``eco/core_reset/tap_adapt_sg13g2_scan_enable.sdc``) the worst scan-enable
pin is ``u_history_gate/u_cell/SCE`` at +13.70 ns of setup slack.

A first sign-off run with such an SDC as the shift mode failed twice:
``sdc`` (``set_max_delay: 40 (at most 6)``) and, with the input launched by
both clocks and the other clock's launch false instead,
``constrained`` (``clk to pclk: no bound on the paths to u_apb/_2322_/SCE ...``)
and ``exceptions`` (the two false paths match no path). The sign-off
configurations therefore keep the released shift SDC, and the turn-around is
a miss in ``signoff/pending``. That run also found the resets unlisted in the
shift mode once ``scan_en`` was free there, which an entry of the shift mode
would have covered.

Own checks
----------

``make core-reset-checks`` on the IHP result passed the reset check (10 of
10), the scan check (9 of 9, "3 asynchronous ECO flops"), the idle check
(4 of 4: 8.8% of full load, 93.6% of flops gated) and the power corners. The
scan check's new item was seen to fail on two bad inputs on the same
database, run by hand: with ``ASYNC_FLOPS`` unset (``FAIL flops outside the
chains: 3 unscanned or missing, such as u_apb/read_req$_DFF_PN0_``) and with
a fourth pattern that matches no flop (``FAIL ... none for some of ...
u_apb/no_such_flop*``). Those two runs are not in ``tests/cases``.

The pictures ``runs/tap_adapt_asap7_core_reset.png`` and
``runs/tap_adapt_sg13g2_core_reset.png`` (``make core-reset-picture``) show
the south band with the new cells in green. On ASAP7 the cell list
(``core_reset_cells.txt``) leaves out the two tie cells, which the flow
library's ``is_physical_cell`` takes for physical cells, so the picture shows
5 of the 7 added cells.

ASAP7 ECO
---------

The ECO on the routed database gave the same edits as the trial, and ``7
cells added, 1 removed``, ``5 new cells after repair, 17 nets routed again (10
had wires)``. The detailed router went from 226 violations to 196, 199, 4 and
0 in five passes, as the release 1.2 ECO did (1,459 to 0). ``frozen``
passed with the listed names and gave 10 added, 4 removed, 0 moved or resized
and 102 nets rerouted, which are the goals.

``signoff run --record`` gave ``SIGNOFF PASS tap_adapt_asap7_core_reset: 28
passed`` at 2b5ac2e (setup +0.0068 ns, hold +0.0025 ns), and ``signoff run
--release`` 29 passed at d099c10. The own checks passed: reset 10 of 10, scan
9 of 9, idle 4 of 4 (5.9%, 93.6%), Vt mix 3 of 3 (85.4% RVT, 0.8% SLVT).

``make core-reset-timing`` on ASAP7, start against result, worst endpoint
(ps):

====== ====== ====== ======== ========
Mode   Corner Check  Start    Result
====== ====== ====== ======== ========
func   slow   setup  7.0086   6.7835
func   fast   hold   2.7812   2.5228
shift  slow   setup  858.15   858.15
shift  fast   hold   -1.4213  -1.4211
====== ====== ====== ======== ========

The worst setup and hold endpoints lost 0.23 ps and 0.26 ps; the largest
loss at any endpoint is 3.0 ps, on ``u_apb`` registers with ample slack. The
paths of the worst endpoints have not been read. The shift-mode hold of
-1.42 ps is the script's, which reads one SPEF for both corners; sign-off,
with a SPEF per corner, passes hold in both modes. With ``scan_en`` free
(``eco/core_reset/tap_adapt_asap7_scan_enable.sdc``) the worst scan-enable
pin is ``u_input/reference_data[9]$_DFF_P_/SE`` at +3.41 ns.
