Verification
============

The block is verified at its ports by one self-checking testbench
(``tb/tap_adapt_tb.sv``) against a reference model (``model/tap_adapt_model.sv``).
Both were written from this specification and the interface document, not
from the RTL. The model is cycle-exact in the compute domain and predicts the
tap codes at every clk edge, the response of every APB access, and the
gradient and code values that a read may return.

The bench drives both streams as AXI4-Stream masters without TREADY, drives
APB on ``pclk``, holds ``scan_en`` and ``scan_in`` at 0, and compares
``tap_i``, ``tap_q``, ``prdata``, ``pslverr`` and the wait states with the
model. pclk edges are placed on odd picoseconds so that they never coincide
with clk edges, which makes the crossing latencies of the specification exact
in a zero-delay simulation. Every run ends in ``BENCH PASS`` or stops at the
first mismatch, and has a watchdog.

Runs
----

=================== ==================================================================== ==============
Run (``+test=``)    Content                                                              Review cases
=================== ==================================================================== ==============
workload            window 1,024, hold-off 64, full-scale random streams, three sweeps;  DR7
                    prints the sweep, lane count, update latency and the power window
idle                ``FREEZE`` set with both streams running; prints the idle window     idle power
delays              window 256, hold-offs 64 and 255, delays 0, 1, 31 and 63, impulses   DR1, DR10
latency             latency at hold-offs 0, 1, 3, 64 and 255 and with a mid-window       DR2
                    freeze; every window's sums against the model
freeze              ``FREEZE`` at sample 500 of 1,024, refill after the freeze, APB      DR1, R1
                    reset mid-window
core_reset          compute reset alone mid-window, reads in the first cycles after it,  DR4, DR5, R4,
                    staging without commit, short ``rst_n`` pulses between pclk edges    R6, interface
                    during a commit and a read, held pair across a reset, a reset seen
                    first in the last cycle of a gradient read and of a code read and
                    at the edge that raises their ``pready``, reads and a commit judged
                    at the last edge of ``CORE_RESET`` and the first edge after it;
                    then ``core_reset_pulse`` and ``core_reset_view`` below, each from
                    power-up
apb_reset           APB reset alone during traffic, a commit and a held pair; access in  R5, interface
                    the first pclk cycle after it; an APB reset in every cycle of a
                    gradient read, each followed by a compute-domain read in the first
                    pclk cycle after the reset
commit              commits in the last window before a bank switch at hold-offs 0, 5    DR5, DR12, R3
                    and 64, a few cycles after a window start, back to back; staging
                    writes during a commit
readback            I and Q reads straddling their tap's capture; random reads over      DR9
                    many sweeps
apb_errors          every ``pslverr`` case and every reset value                         interface
codes_dither        codes saturating at +63 and -64, deadband, dither at several shifts, update rule
                    window 4,096, ``STEP`` 0 with every component past its threshold
gaps                stream gaps, one valid without the other, ``MISMATCH``               stream rules
=================== ==================================================================== ==============

The figures of the workload run on both levels are ``lanes 4``,
``sweep_cycles 4352`` and ``update_latency 7``. The specification's sweep
limit is stated at 8 lanes: 4,352 x 4 / 8 = 2,176, against 2,176.

Each reset is tested alone, with both streams running, in its own run.
``test=core_reset`` pulses ``rst_n`` alone in the middle of a window. A
gradient read judged at the last pclk edge at which ``STATUS.CORE_RESET`` is
set ends with ``pslverr``. A gradient read and a commit judged at the first
edge after it complete normally, the read with 0 and the commit taken.
The same run then makes two more cases, each from power-up, which can also
be run alone as ``test=core_reset_pulse`` and ``test=core_reset_view``; the
bench keeps twelve runs, the sign-off command's limit. In
``core_reset_pulse`` a short ``rst_n`` pulse falls inside the access phase of
a commit, after the edge that judged it, and the compute domain leaves reset
before the edge that would raise the request. With ``FREEZE`` set ``STATUS``
must then read 0x00000002, and with ``FREEZE`` clear no window may start and
the tap codes stay 0. The same pulse inside a gradient and a code read must
end them with ``pslverr`` and data 0. In ``core_reset_view`` ``rst_n`` falls
again 0.3 pclk periods after the edge at which ``CORE_RESET`` clears. A
commit judged at the next edge must complete without error and not be
taken, a ``STATUS`` read judged there must show ``CORE_RESET`` 0 and the next
one 1, and gradient and code reads judged there must wait and then end with
``pslverr``. Both cases fail on the release 1.2 RTL at both levels' clocks
(``STATUS.CONFIG_VALID 1, expected 0`` and ``commit completed with
pslverr``). The read cases of ``core_reset_pulse`` pass on it too, since every
gradient read after a compute reset returns 0, so whether the compute domain
acted on the cut request cannot be seen at the ports. The model takes
``COMMIT_BUSY`` as unknown for two pclk periods after a reset cuts a commit,
so no run checks that it reads 0 from the edge at which ``CORE_RESET`` is
set.
``test=apb_reset`` pulses ``presetn`` alone during traffic, a commit and
reads. After every APB reset the next access starts its setup phase in the
first pclk cycle after the APB domain leaves reset. After the resets in the
cycles of a gradient read, that access is a ``CODE`` or ``GRAD_Q`` read,
which makes its own handshake.

A run that aims a reset at one cycle of a read first times the same read from
an idle bus, then starts it again in the same clk phase, so that both take
the same wait states. The clocks return to the same phase at every pclk edge
on ASAP7 and at every 753rd on IHP.

Coverage and mutants
--------------------

The sign-off command's coverage and mutant checks run on the RTL in CI. The
figures below come from ``signoff run --release`` on both levels at commit
9cfbe14 (``make release``), with the present bench and the frozen RTL
(27891ec), in which all twelve runs passed on both levels. The IHP level gave
the same figures and the same two survivors. The ``make signoff`` run of
d867155, whose bench did not yet have the reads with ``CORE_RESET`` set at
their response edge, gave the same figures too.

========================= ================================================
Check                     Result
========================= ================================================
lines                     100% (377 of 377)
branches                  100% (173 of 173)
mutants, all modules      29 of 30 caught, 1 more proved equivalent
mutants, control logic    19 of 20 caught, 1 more proved equivalent
========================= ================================================

The mutants that survive, with the reason no port-level test catches them:

===================================================== ==========================================================
Mutant                                                Reason
===================================================== ==========================================================
``tap_adapt_apb``: the domain-reset guard of the      Reloads the read address from the bus only while the APB
access state machine inverted                         domain is in reset, from the edge at which the reset
                                                      drops the request. Every read that makes a handshake
                                                      loads the address again when it is judged, a cycle
                                                      before its request rises. The compute domain copies it
                                                      at the third clk edge after the request rises, which
                                                      comes before the next pclk edge (a pclk period is 5 clk
                                                      periods on ASAP7 and 3.3 on IHP).
``tap_adapt_apb``: ``read_req`` stuck at 1 in the     Adds loads of the holding register in the READ state
holding-register load                                 with the request low and the acknowledge high. The state
                                                      then always ends in a load or an error that releases the
                                                      pair, so the extra load is never read.
===================================================== ==========================================================

Both were applied by hand to a copy of the RTL, and all twelve runs passed,
as the reasoning predicts. That includes the APB reset in every cycle of a
gradient read and the read in the first pclk cycle after each. Both rest on a
master that keeps ``paddr`` steady during an access, as APB requires.

The draw at commit e44474f also held a lane gate's ``test_enable`` stuck at
1, which lets the lane clocks run in the frozen state. The present draw does
not hold it, and the same fault on a tap-code gate is proved equivalent. The
lane sums change only on valid samples, so only power changes. A bench check
that a lane's gated clock stays still while frozen with ``scan_en`` at 0
cannot be written, because the lane clocks reach no port and the command's
design check fails a bench that refers to signals inside the design (item
``bench/inside``). The power of the frozen state is measured instead on the
routed netlist, by ``scripts/check_idle_power.sh`` below.

The access-error arm of the ``READ_LOAD`` state of ``tap_adapt_apb``
(``rtl/tap_adapt_apb.sv`` line 294) is reached in ``test=core_reset``. There
``rst_n`` falls in the pclk cycle that ends with the load of the holding
register, so the APB domain first sees the compute reset in the one cycle
between that load and the response. The read, of ``GRAD_I[6]`` and then of
``CODE[9]``, ends with ``pslverr`` and data 0 after the same wait states as
the read before it without a reset, which is the outcome that the interface
document (Gradient and code reads) gives for a read whose handshake the reset
cuts before the holding register is loaded. The ``GRAD_Q[6]`` read that
follows makes its own handshake and returns 0. The same two reads are then
repeated with ``rst_n`` falling one pclk cycle later, in the cycle after the
load, so that ``CORE_RESET`` is set at the edge that raises ``pready``. That
edge takes the normal arm of ``READ_LOAD``. Each read completes without
``pslverr``, with the value that the model gives for the tap before the reset,
after the same wait states as the read before it. The ``GRAD_Q[6]`` read that
follows again makes its own handshake and returns 0, because the reset
released the pair and cleared the bank valid bits. The model judges a read
against the state before the edge that raises ``pready``, as the interface
document does. A copy of the bench that expects ``pslverr`` for these reads
stops at the first of them (``GRAD_I[6]``, with ``pslverr`` 0 and the tap's I
sum), which shows that the check can fail.

The saturation of the 32-bit sums cannot be reached from the ports: each
combined product lies within 2^17 in magnitude, so a window of at most 4,096
samples sums to at most 2^29, against the 2^31 at which the sums saturate
(specification, Saturation of the sums). The saturating arm lies in the
function ``saturated_sum`` of ``tap_adapt_lane``, and the coverage check
leaves function bodies out of its count ("2 points in constant functions ...
are not counted"), so no exclusion entry is needed for it; one would match
nothing, which the check fails. Verilator's own data of the coverage run
shows the arm at zero hits (``rtl/tap_adapt_lane.sv`` line 29, branch at line
28).

One exclusion stands, in both levels' sign-off configurations: the implicit
hold arm of each tap-code register (``rtl/tap_adapt_update.sv``, the line
``end else if (code_load[BANK]) begin``). The bank's clock gate opens only for
the reset, a load of that bank or its test enable, so the arm can run only in
scan shift, where the scan multiplexer gives the flop its next value; the
bench holds ``scan_en`` at 0, as the sign-off configuration's [[inserted]]
entry does. The check reports that the exclusion matches 2 points.

Release 1.2 (tap codes -63 to +63)
----------------------------------

The code-range ECO changes only the clamp of the update unit. Its patches
(``eco/code_range/*.patch``) are applied by ``make code-range-copy`` to a copy
of the RTL, the model and the bench in ``build/code_range``, which the
configurations ``tap_adapt_asap7_code_range`` and
``tap_adapt_sg13g2_code_range`` read. The released files are not edited.

The model saturates a stepped code at -63 and +63. The bench keeps its twelve
runs. Its rail section in ``test=codes_dither``, which expected tap 9's Q
code at -64 and ``CODE[9]`` at 0xC0, is replaced by a directed case. Every
tap's codes are correlated against the residual so that even taps' I codes
and odd taps' Q codes step up and the others down. They are stepped to the
rails in whole sweeps at ``STEP`` 7 and then at ``STEP`` 1, frozen, and
every tap is checked at the ports and by a ``CODE[k]`` read (I +63 and Q -63,
0x0000C13F, on even taps, and 0x00003FC1 on odd ones). The correlation is
then reversed, which brings every code to the other rail, and the checks
repeat. A monitor at
every falling clk edge fails any run in which a tap port shows -64. The other
eleven runs are unchanged, and the model predicts every code as before.

``make code-range-function`` at commit 6e462ec ran the sign-off command's
lock, design, bench, coverage and mutant checks on both configurations, with
these results on each level:

========================= ================================================
Check                     Result
========================= ================================================
design                    14 of 14 items
bench                     all twelve runs pass (16 of 16 items)
lines                     100% (377 of 377)
branches                  100% (174 of 174)
mutants, all modules      29 of 30 caught, 1 more proved equivalent
mutants, control logic    19 of 20 caught, 1 more proved equivalent
========================= ================================================

The two survivors are those of release 1.1, with the reasons given above.
The command's sample holds no mutant of the new clamp, so
``scripts/check_code_range_mutants.sh`` applies 21 edits of it by hand and
runs ``test=codes_dither`` on each (Verilator, seed 1). The patched clamp
passes. Of the 21 edits, 16 are caught, among them the released clamp
(``BENCH FAIL tap 8 at 12883.000 ns: code -64 at the ports``). Five are
equivalent and pass, as the script requires: ``> 62`` and ``>= 63`` for
``> 63``, and ``< -62``, ``<= -63`` and ``<= -64`` for ``< -63``, each the
same condition on the integer sum. The script fails on a caught mutant that
passes and on an equivalent one that fails. It was seen to fail when the
``<= -64`` edit was listed as one to be caught.

Own checks
----------

Each of these was seen to fail on a bad input, kept in ``tests/cases/`` or
given below.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Script
     - What it holds
     - Seen to fail on
   * - ``scripts/check_lanes.sh``
     - the top elaborates at 4, 8 and 16 lanes and stops with its lane-count message at 6 and 10
     - ``scripts/check_lanes.sh 10:accept 4:reject``
   * - ``scripts/placement_checks.tcl``
     - after placement: no unconstrained endpoint, no constraint pattern that matches nothing, no unconnected supply pin, each supply net in one piece
     - tap output delays removed (224 unconstrained endpoints); ``s_rez_*`` in the shift SDC; 1,972 supply pins left open by repair buffers (a flow fault, since fixed)
   * - ``scripts/check_floorplan.tcl``
     - die outline 1.49:1 to 1.51:1, utilization overall and by band, pin sides and tap pins by lane row, clocks at the south middle, routing-layer setting and pin layers, read multiplexers in the east band, every clock-gate test pin on ``scan_en``, eight chains by clock domain, balanced, synchroniser first stages left out, no macros
     - ``tests/cases/check_floorplan.sh LEVEL``: wrong targets, database edits (moved pins and cells, an open test pin, a reclocked flop, a bridged chain), a missing database
   * - ``scripts/check_reset.sh``
     - four-state simulation (Icarus) of the RTL and of a netlist: after each reset alone, with every other input unknown, ``tap_i``, ``tap_q``, ``pready``, ``pslverr`` and ``prdata`` are known
     - ``tests/cases/check_reset.sh LEVEL``: the tap-code reset removed, the APB response reset removed (RTL copies in /tmp)
   * - ``scripts/check_scan_shift.sh``
     - from a random functional state, a pattern shifted through all eight chains of a netlist at the shift period arrives at every ``scan_out``, with ASAP7's inverting scan flops counted
     - ``tests/cases/check_scan_shift.sh``: one chain link cut, two links swapped
   * - ``scripts/check_idle_power.sh``
     - at the typical corner: flops behind clock gates at least 90%, idle-state power (``test=idle`` window) at most 15% of full load (``test=workload`` window)
     - ``tests/cases/check_idle_power.sh``: the root gates bypassed on a database copy
   * - ``scripts/check_vt_mix.sh``
     - ASAP7 cell count by Vt: at least 35% RVT, at most 28% SLVT
     - ``tests/cases/check_vt_mix.sh``: a targets file that cannot be met
   * - ``scripts/power_corners.sh``
     - workload and idle power and leakage at the slow, typical and fast corners, from the simulation and trace windows of ``check_idle_power.sh`` (``scripts/power_traces.sh``); fails on a missing input, a failed simulation, a cell without a model, unread activity or an unread figure
     - ``tests/cases/power_corners.sh LEVEL``: a database cut off after 1 MB
   * - ``scripts/read_views.sh``
     - the hand-off views read back: LEF and each Liberty in OpenROAD, the netlist with the kit's Liberty and the SPEF in OpenSTA, the power netlist's supply pins
     - ``tests/cases/read_views.sh LEVEL``: a LEF pin removed, a Liberty cut in half
   * - ``make signoff-level`` (sources step)
     - ``signoff/LEVEL.sources.toml``, the sign-off configuration's feed points, is the copy of the floorplan stage's ``reports/power_sources.toml`` below its first line
     - the IHP file of the old outline against the report of the 1.5:1 outline: ``cmp`` stops at line 2
   * - ``scripts/check_code_range_mutants.sh``
     - release 1.2: the patched clamp passes ``test=codes_dither``, each of 16 hand edits of it fails that run, and each of 5 equivalent edits passes
     - one equivalent edit (``<= -64``) listed as one to be caught: ``FAIL lower_le64: survives``
   * - ``scripts/vcd_strip_reals.py`` (inside ``check_idle_power.sh``)
     - the trace without the bench's real variables, on which OpenSTA's ``read_vcd`` stopped (``stoll``) on the routed databases
     - ``tests/cases/vcd_strip_reals.sh``: a trace without ``$enddefinitions``

On the placed databases of commit 0d637f2 (estimated parasitics, no clock
tree): the reset and scan shift checks pass on both levels; the idle ratio is
5.9% on ASAP7 and 8.0% on IHP; the gated share is 88.6% on both, short of
90%, because the tap codes and the APB staging registers got no leaf gate;
the ASAP7 mix is 46.8% RVT and 31.9% SLVT before recovery. The last two stand
in ``signoff/pending`` until the routed runs below.

On the routed databases of the flow at commit a5c7afa (RTL of 27891ec, the
freeze), each check was run with ``make check-reset``, ``check-scan``,
``check-power`` and ``check-vt``, and all pass on both levels: reset known
after both resets and each alone; all eight chains shift 256 bits through
(ASAP7 chains invert at every flop); gated share 93.6% on both levels (4,132
of 4,413 flops behind gates, since the tap-code gates of 27891ec); idle ratio
6.0% on ASAP7 (0.851 of 14.244 mW) and 8.6% on IHP (5.191 of 60.520 mW), at
the typical corner with extracted parasitics; ASAP7 mix 85.1% RVT and 0.9%
SLVT after the final stage's recovery. The pending rows of the gated share
and the Vt mix are therefore gone. The RTL goes to Icarus through Yosys
(``read_slang``, ``proc``, ``write_verilog``), because Icarus 13 cannot
elaborate one variably indexed select of the gradient bank.

On the databases after the ECO stage at the 1.5:1 outline, the checks ran
inside ``make signoff-level``: ASAP7 in the run of 0c2f97e, IHP in the run
of 5f06bc4 (``check-power`` and ``power-corners`` of IHP on
their own, on the same database). All pass. Reset is known after both resets
and each alone on the RTL and the netlist (10 items on each level); all
eight chains shift 256 bits through; the gated share is 93.6% on both
levels; the idle ratio is 5.8% on ASAP7 (0.833 of 14.243 mW) and 8.8% on IHP
(5.305 of 60.171 mW); the ASAP7 mix is 85.4% RVT and 0.7% SLVT.

On the code-range ECO databases of release 1.2, the checks ran inside
``make code-range-signoff-level`` in the ``make signoff`` run of afc7d83, and
again in that of a clean clone of a1cc4f0 with the same results, with the
patched RTL copy for ``check-reset``. All pass on both levels. Reset is
known after both resets and each alone on the RTL and the netlist (10 items
on each level); all eight chains shift 256 bits through; the gated share is
93.6% on both levels; the idle ratio is 5.9% on ASAP7 (0.834 of 14.244 mW)
and 8.8% on IHP (5.305 of 60.172 mW); the ASAP7 mix is 85.4% RVT and 0.8% SLVT.
``scripts/check_scan_shift.sh`` reads an ECO level's shift period from its
start level's limits, and ``scripts/check_reset.sh`` takes the RTL files of a
patched copy, each changed for these runs. Their bad inputs in
``tests/cases/`` were not run again against the ECO levels.

