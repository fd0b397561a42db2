Tap-weight adaptation engine
============================

The engine adapts the 16 taps of the analog self-interference canceller in a
full-duplex radio. For each tap it correlates the conjugate transmit reference,
delayed by the tap's programmed delay, with the residual left after
cancellation, and steps the tap's 7-bit I and Q codes against the sign of that
correlation. One RTL (top module ``tap_adapt``) is hardened twice, with no
macros:

================== =========== ======== ========= ======== ===================
Level              Kit         clk      pclk      shift    Planned placed cells
================== =========== ======== ========= ======== ===================
tap_adapt_asap7    asap7       1.000 ns 5.000 ns  10 ns    36,637
tap_adapt_sg13g2   ihp-sg13g2  6.024 ns 20.0 ns   40 ns    46,429
================== =========== ======== ========= ======== ===================

The planned sizes were first about 46,000 placed cells on ASAP7 and 35,000
on IHP. Trial synthesis corrected them to the counts above, which are those
of both levels at 4 lanes after routing, because the select fabric and the
update unit came out larger than estimated. Four lanes is the accepted lane
count nearest both first sizes. The size limit of the sign-off command stands
at twice the first sizes (92,000 and 70,000 cells).

The ports and registers are specified in the interface document. This one
covers the function, the pipeline, the clocking and the physical plan.

Function
--------

Both streams deliver one sample per cycle at most and have no backpressure.
The reference stream carries the 8-bit I and Q samples that the TX path sends
to the antenna. The residual stream carries the 10-bit I and Q samples that the
ADC back end sees after cancellation.

Every valid reference sample is shifted into a 64-sample history held in
flops. ``NUM_LANES`` correlator lanes serve the 16 taps in
``BANKS = 16 / NUM_LANES`` banks. Both hardenings use 4 lanes and 4 banks, the
count that brought both levels nearest their planned sizes at trial synthesis
(runs/trial_synthesis.rst). Lane ``l`` serves tap ``l`` in bank 0,
tap ``l + NUM_LANES`` in bank 1 and so on. Only 4, 8 and 16 are accepted for
``NUM_LANES``, because only divisors of 16 keep every lane busy in every bank
and the sweep time inversely proportional to the lane count. The RTL stops
elaboration for any other value.

For every valid residual sample ``e`` of a window, lane ``l`` forms the product
of the conjugate of ``x[d]``, the reference sample ``d`` places back in the
history (``d`` is the delay of the lane's tap), with ``e``::

    pI = xI * eI + xQ * eQ
    pQ = xI * eQ - xQ * eI

and adds ``pI`` and ``pQ`` into 32-bit saturating two's-complement sums. At the
end of the window the sums of each lane become the gradient of its tap. An
update then steps each of the bank's codes against the sign of its gradient
component, unless the component lies within a dithered deadband. The next
window serves the next bank.

Alignment
~~~~~~~~~

Delay 0 pairs a residual sample with the reference sample registered in the
same cycle. In general, the residual sample registered in cycle ``n`` pairs
with the ``d``-th most recent reference sample that entered the history up to
and including cycle ``n``. A cycle without a valid reference sample leaves the
history as it is, so the pairing counts reference samples, not cycles.

Windows and hold-off
~~~~~~~~~~~~~~~~~~~~

A window is ``WINDOW`` valid residual samples long (256 to 4,096). The cycle
in which the last sample of a window is registered is called ``m``. The next
window's first sample can be registered in cycle ``m + HOLDOFF + 1`` at the
earliest (``HOLDOFF`` from 0 to 255). With both streams valid in every cycle,
a window of 1,024 samples and a hold-off of 64, each bank takes 1,088 cycles,
so all 16 taps are updated once every 4,352 cycles at 4 lanes. The sweep time
scales inversely with the lane count and equals 2,176 cycles at 8 lanes.

A window starts in the first cycle ``n`` in which all of these hold:

* a commit has been taken since the compute reset (``STATUS.CONFIG_VALID``),
* the sequencer is not frozen and ``FREEZE`` as seen in the compute domain is
  clear,
* the hold-off of the previous window has elapsed,
* at least 64 valid reference samples have entered the history since the
  history last started to run (after a compute reset or a freeze), counting
  the sample registered in cycle ``n``,
* the residual sample registered in cycle ``n`` is valid.

That residual sample is the window's first. Windows of successive banks follow
in the order 0, 1, ..., ``BANKS - 1``, 0, and the first window after a compute
reset serves bank 0. A freeze does not change the order.

Each window uses the configuration set that is pending in the cycle of its
first sample (see `Configuration`_). The window length, hold-off and delays
come from that set, and so do the step, deadband and dither of its update.

Stream gaps
~~~~~~~~~~~

Samples are counted, not cycles, for the window length and for the 64-sample
fill. The hold-off counts cycles. A cycle in which exactly one of the two
valids is set raises the sticky ``STATUS.MISMATCH`` bit. A valid residual
sample without a reference sample is still accumulated, paired with the
history as it stands.

Freeze
~~~~~~

``FREEZE`` stops adaptation at a window boundary. A window in progress when
the compute domain sees ``FREEZE`` set runs to its last sample and is updated
as usual, so its gradient rests only on real samples. No window starts while
``FREEZE`` is seen set. The sequencer then enters the frozen state, in which
the history, the input data registers and the lanes receive no clock. When
``FREEZE`` is seen clear again, the history starts to run and the next window
waits for 64 new reference samples. The codes hold their values while frozen.

Precisely, with ``freeze_s`` the output of the two-flop synchroniser, the
frozen state ``FROZEN`` is a register that is set at the end of cycle ``n`` if
``freeze_s`` is 1 in cycle ``n`` and no window is open after cycle ``n`` (a
window whose last sample is registered in cycle ``n`` is closed), and is
cleared at the end of cycle ``n`` if ``freeze_s`` is 0 in cycle ``n``. The
history runs in every cycle in which ``FROZEN`` is 0. A valid reference
sample registered in cycle ``n`` enters the history at the end of cycle ``n``
if the history ran in cycles ``n - 1`` and ``n``. The fill count is cleared
while ``FROZEN`` is 1 and counts each sample that enters, up to 64.

Update
~~~~~~

The update of a window treats the ``2 * NUM_LANES`` gradient components of its
bank in parallel. Component ``c = 2l`` is the I sum of lane ``l`` and
``c = 2l + 1`` its Q sum. For each component with gradient ``g``:

#. The dither is ``dc = rotl16(s, c mod 16)`` when ``DITHER.EN`` is set and 0
   otherwise, with ``s`` the LFSR state (below) and ``rotl16`` a 16-bit left
   rotation.
#. The threshold is ``T = DEADBAND + (dc << DITHER.SHIFT)``, computed without
   overflow (at most 2^28 + 2^31).
#. If ``|g| <= T`` the component is skipped. A zero gradient is always
   skipped.
#. Otherwise the code moves by ``STEP`` against the sign of ``g``: down if
   ``g > 0``, up if ``g < 0``. The result saturates to -63 and +63.

The code range is symmetric from release 1.2, because the canceller's taps
take a sign and a six-bit magnitude and have no setting for -64. Release 1.1
saturated at -64 and +63, and its codes could reach -64. Only that one result
differs: a step that would give -64 or less gives -63.

The dither LFSR is a 16-bit Fibonacci register for
x^16 + x^14 + x^13 + x^11 + 1. Its next state is
``{s[14:0], s[15] ^ s[13] ^ s[12] ^ s[10]}``. A compute reset loads the seed
``16'hACE1``. The state advances once for every window, in the cycle after
that window's update has read it, whether or not any component moved. The
polynomial is primitive and the seed nonzero, and nothing else writes the
register, so the state never reaches zero and the RTL has no check for it.

Saturation of the sums
~~~~~~~~~~~~~~~~~~~~~~

The sums saturate at -2^31 and 2^31 - 1. Each combined product lies within
±2^17 (``|pI| <= 128 * 512 + 128 * 512``), so a window of 4,096 samples gives
at most 2^29 in magnitude, and saturation is never reached from the ports.
The saturation logic is built as required, and the model implements it. No
sign-off configuration excludes it from coverage or mutant analysis. It lies
in a function, and the coverage check leaves function bodies out of its
count.

Update latency
~~~~~~~~~~~~~~

The update latency is 7 cycles, against the limit of 9. A window whose last
residual sample is registered at clk edge ``E0`` has its new codes in the
tap-code registers, and at the ``tap_i`` and ``tap_q`` ports, after edge
``E0 + 7``. This holds at every hold-off from 0 to 255 and when ``FREEZE`` is
set during the window.

Configuration
~~~~~~~~~~~~~

Software writes the window, hold-off, step, deadband, dither and the 16 delays
into staging registers in the APB domain and then writes ``COMMIT``. The
compute domain copies the whole staging set into its pending set in one cycle.
A window takes the pending set as it stands in the cycle of its first sample.
The step, deadband and dither of that set are kept with the window until its
update, so a later commit never changes the update of a window already
started, however short the hold-off.

After a compute reset no window starts until a commit has been taken
(``STATUS.CONFIG_VALID`` reads 0 until then). The compute domain never reloads
the staging registers on its own.

Pipeline
--------

Cycle numbers count from the cycle in which a residual sample sits in its
input register. The sample's bank, its window-first and window-last flags
travel with it.

===== ======================= ===========================================================
Cycle Stage                   Registers
===== ======================= ===========================================================
C0    Input                   reference and residual data and valid registers at the west pins
C1    History and broadcast   history shift (history[0] takes the reference register); residual copied into one broadcast register per lane pair
C2    Select                  each lane's 64-way select of history[delay] into its 16-bit sample register; residual into the lane's own register
C3    Multiply                four signed 8 x 10 products, 18 bits each
C4    Combine                 pI and pQ, 19 bits each
C5    Accumulate              32-bit saturating sums; the window's first sample loads instead of adding
C6    Capture and compare     gradient bank takes the sums; each component is compared with its threshold
C7    Step                    new codes in the tap-code registers that drive the ports
===== ======================= ===========================================================

The 64-way select has two levels. The history is kept as 8 segments of 8
samples. For each lane, each segment makes an 8-way select by ``delay[2:0]``,
gated by whether ``delay[5:3]`` names that segment, and the 8 gated results are
ORed. A lane's delay register is loaded when the window-first sample enters
C1, so it is static for the whole window and only history data switches in
this path.

The thresholds ``T`` of the 2 x ``NUM_LANES`` components are registered in C5
from the LFSR state and the window's deadband and dither, so C6 holds two
32-bit comparisons in parallel (``g > T`` and ``g < -T``) and no negation.

Clocks and resets
-----------------

========= ======================== ============================================
Clock     Period (ASAP7 / IHP)     Domain
========= ======================== ============================================
clk       1.000 ns / 6.024 ns      input, history, lanes, sequencer, gradient bank, update, tap codes, compute side of the crossings
pclk      5.000 ns / 20.0 ns       APB register file, staging, APB side of the crossings
========= ======================== ============================================

The two clocks are asynchronous. In the scan shift mode both run at 10 ns
(ASAP7) or 40 ns (IHP).

Each domain has its own reset synchroniser, with asynchronous assertion and
release after two edges of its clock. Control flops reset synchronously from
the synchroniser's output, so the clock must run during reset. Datapath flops
(history, pipeline, sums, gradient bank, configuration sets) have no reset.
Every root clock gate is held open while the compute reset is asserted.

A compute reset (``rst_n``) alone:

* clears the sequencer, the pipeline flags, the tap codes, the LFSR (to its
  seed), the bank valid bits and ``CONFIG_VALID``, and leaves the history and
  gradient flops as they are,
* makes gradient reads return 0 until their bank's first capture after it,
* stops adaptation until a commit is taken,
* ends every APB access that needs the compute domain with ``pslverr`` while
  it lasts, cancels a commit or read whose handshake it cuts, and discards the
  held gradient pair. A read whose ``pready`` rises at the edge at which the
  APB domain first sees the reset completes normally (interface document,
  Gradient and code reads).

The APB domain sees a compute reset through two synchronisers of ``rst_n``,
clocked by ``pclk``. The first stage of each clears at once, so a pulse
shorter than a ``pclk`` period is still seen, and each releases two ``pclk``
edges after ``rst_n`` rises. The view synchroniser has no clear on its second
stage, so its output changes only at ``pclk`` edges, and every decision of
the APB domain uses it. The APB domain therefore sees the compute reset
(``STATUS.CORE_RESET``) from the first ``pclk`` edge after ``rst_n`` falls
until the second ``pclk`` edge after ``rst_n`` rises, and every flop of the
domain acts on the same edge. The other synchroniser clears the commit and
read requests to the compute domain as soon as ``rst_n`` falls and holds them
low until it releases. A request that the APB domain raises at an edge before
its view has caught a short pulse therefore never reaches a compute domain
that has already left that reset.

An APB reset (``presetn``) alone returns the registers to their reset values
(``FREEZE`` set) and drops both requests in its first ``pclk`` cycle. The
staging registers take their reset values two ``pclk`` cycles later, and the
APB domain stays in reset until then, or until its synchroniser releases if
that is later. A commit whose request the compute
domain has already seen therefore copies the staging set unchanged. The
compute domain keeps running and freezes at its next window boundary.

Clock gating and idle power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The idle state is adaptation frozen with both streams running. Root gates stop
whole subtrees: one for the history, the input data registers and the residual
broadcast registers, and one for each lane. The history gate is open while
``FROZEN`` is 0. A lane gate opens one cycle before a window-first sample
reaches C2 and closes once the window-last sample has left C5. Both enables
come from flops placed beside their gates, because a gate near the root sees
the clock about one insertion delay before the leaves. The valid registers,
the sequencer and the crossings are not gated.

Leaf gates for the gradient bank, the tap codes, the configuration sets and
the APB registers are inferred in synthesis from their load enables, only with
scan-capable gate cells. Every gate's test input is ``scan_en``.

The limit is 15% of full-load standard-cell power in the idle state at the
typical corner, with at least 90% of flops behind clock gates.

Scan
~~~~

``scan_en`` opens every clock gate. Eight chains are stitched by location after
global placement: chains 0 to 6 in the clk domain and chain 7 in the pclk
domain, so that no chain changes clock. The first stages of the synchronisers
are left out of the chains. The RTL declares the scan ports and ties
``scan_out`` low.
