Design review
=============

The plan was read against the requirements before design work began. Each
finding below was worked through the plan as a failing case. The plan was
fixed before the RTL was written, and the specification carries the fix.
Bench runs are named by their plusargs (``test=NAME``), and flow checks by
their make target.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR1
     - History gate closed in hold-off: with window 1,024, hold-off 64 and delay 63 the first 63 products of each window used a reference 64 samples too old, and a released freeze started from a history of any age.
     - high
     - The history gate follows the frozen state alone. The first window after a compute reset or a freeze waits for 64 new reference samples.
     - ``test=delays`` (window 256, hold-offs 64 and 255, delays 0, 1, 31, 63, two sweeps bit for bit); ``test=freeze``
   * - DR2
     - Lane gates closed at the window's end with the last four samples still in C1 to C4, giving a 1,019-sample sum or a latency of about 70 cycles.
     - high
     - Lane gates follow the pipeline flags: open one cycle before a window-first sample reaches C2, closed after the window-last sample leaves C5.
     - ``test=latency`` (latency at hold-offs 0, 1, 3, 64, 255 and with ``FREEZE`` set mid-window; each lane adds exactly ``WINDOW`` samples)
   * - DR3
     - Lane rows held 57% of the cells in 35% of the core and started near 80% utilization.
     - high
     - Regions sized from each unit's synthesized area at the core's utilization.
     - floorplan check in CI (utilization by region); placement overflow and congestion in runs/
   * - DR4
     - A compute reset was said to clear the history and gradients, whose flops have no reset, so reads returned stale or random data.
     - medium
     - The reset clears sequencer, flags, tap codes and a valid bit per bank; gradient reads return 0 until their bank's first capture. Root gates are open during the reset.
     - ``test=core_reset``; gate-level runs from random starts (sign-off ``gatesim``); the four-state reset simulation
   * - DR5
     - After a compute reset the compute domain reloaded staging registers that might never have been committed, with no handshake.
     - medium
     - No reload: adaptation stays stopped until a commit. Staging and commit writes wait while a commit is in flight.
     - ``test=core_reset``; ``test=commit`` (staging writes during a commit wait, no staging change while request or acknowledge is high)
   * - DR6
     - Yosys ``clockgate`` ties the gate's test pin low (and on IHP picks a cell without one), so shift mode loses the clock of the gradient bank and registers.
     - medium
     - Leaf gates only with scan-capable cells; every test pin is tied to ``scan_en`` after synthesis.
     - scan shift simulation of all eight chains; CI netlist query on clock-gate test pins
   * - DR7
     - The stage budget was stated as 900 ps; with clock-to-output and setup it is about 760 ps, which an 8 x 10 multiply fills.
     - medium
     - Budgets restated (about 760 ps on ASAP7, 4.8 ns on IHP). The multiply may move to carry-save finished in C4.
     - timing grouped by pipeline stage after placement, in runs/
   * - DR8
     - The readback multiplexer in the south band pulled 1,248 bits out of the east band against about 1,200 tracks.
     - medium
     - Word multiplexers beside the gradient bank in the east band; only the selected word travels south.
     - floorplan check in CI (read multiplexers in the east band); congestion by layer in runs/
   * - DR9
     - I and Q words from two handshakes about 40 ns apart mixed two windows in about 2% of back-to-back pairs.
     - medium
     - An I read loads both sums into a 64-bit holding register; the following Q read returns the held value.
     - ``test=readback``
   * - DR10
     - A register added on the residual path shifted every delay by one (delay 0 correlated with a future sample).
     - medium
     - Any residual register is matched in front of history[0].
     - ``test=delays`` (impulses at delays 0 and 63)
   * - DR11
     - Static drop judged from one feed point per bump on thin M9 read 2.0 to 2.9% against 2%.
     - medium
     - Bumps modelled as 16 um footprints over at least two M9 straps; M8 and M9 resistance set in the flow.
     - sign-off ``ir`` with bump sources; flow drop analysis
   * - DR12
     - A commit applied at the next window start, at a hold-off under 7, changed the step and deadband of the update of the window just finished.
     - low
     - Each window keeps the step, deadband and dither of its own set until its update.
     - ``test=commit`` (commits in the last window before a bank switch at hold-offs 0, 5 and 64)

Second review
-------------

A second reading of the plan and the requirements found six more cases. The
specification settles each of them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A history gate that follows ``FREEZE`` at once stops the input registers mid-window with valid still high, so the sequencer counts one stale sample about 500 times and the last update rests on it.
     - high
     - The frozen state begins only once no window is open, and the valid registers are outside the gate. Fill counts only samples that enter a running history.
     - ``test=freeze`` (``FREEZE`` at sample 500 of 1,024; APB reset mid-window)
   * - R2
     - ``NUM_LANES`` of 10 gives two banks and a sweep of 2,176 cycles where inverse scaling asks for 1,741.
     - medium
     - ``NUM_LANES`` restricted to 4, 8 and 16, with an elaboration check in the RTL.
     - ``make check-lanes`` (elaboration fails at 10, passes at 8)
   * - R3
     - A commit copied a few cycles after a window start, at hold-off 0, overwrote the set that the previous window still needed in C6 and C7.
     - medium
     - No shared tagged storage: each window keeps its own step, deadband and dither from its first sample to its update.
     - ``test=commit`` (commits a few cycles after a window start at hold-off 0)
   * - R4
     - A compute reset shorter than a pclk period during a commit is missed by the APB side, so the request stays high and is taken after the reset, or is lost, depending on pulse length.
     - medium
     - ``rst_n`` clears both requests to the compute domain at once through a pclk synchroniser with asynchronous assertion, and holds them low until it releases, so no request rises after a pulse that the APB view has not yet caught. The APB decisions take the reset from a second synchroniser whose output changes only at pclk edges. The compute side acts on a request only after seeing it low.
     - ``test=core_reset`` (3-cycle ``rst_n`` pulse between pclk edges during a commit); ``test=core_reset_pulse`` (a pulse inside a commit's access phase and before a read's request rises); ``test=core_reset_view`` (a reset in the pclk cycle after ``CORE_RESET`` clears)
   * - R5
     - An APB reset during a commit reset the staging registers while the compute domain copied them, so a mixed set could be taken.
     - medium
     - The requests drop in the first pclk cycle of the reset and the staging registers reset two pclk cycles later.
     - ``test=apb_reset`` (APB reset during a commit, access in the first pclk cycle after it)
   * - R6
     - A held Q gradient survived a compute reset, against the rule that gradients read 0 until their bank's first capture.
     - low
     - A compute reset releases the held pair, so the next Q read makes its own handshake and returns 0.
     - ``test=core_reset`` (I read, compute reset, Q read)


Review of the release 1.2 ECO plan
----------------------------------

The plan for the code-range ECO (tap codes from -63 to +63, made on the
signed-off databases of release 1.1) was read against the requirements and
the released design, for cases in which the ECO would fail sign-off or its
own checks, change what it claims to keep, or leave the function wrong or
untested. E6 was found while the patch was chosen from the C7 timing of the
released databases.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - Copying the new netlist's fan-in cones brings unbuffered synthesis output: the compute reset would drive 224 new gates, each bank's load select 112 and each ``STEP`` bit 32 adders. IHP's fanout limit is 8, the released IHP ECO stage runs no ``repair_design``, and the ASAP7 slew split inserts a copy of the driver, which here is a gate or a flop.
     - high
     - Only bit 0 of each next value changes, so the patch is a -64 detector for each of the 32 code registers joined into bit 0, mapped by ``eco/code_range/map.tcl`` and placed by ``eco/code_range/eco.tcl``, with no start gate copied. The compute reset and the three ``STEP`` flops each feed one new buffer, and ``repair_design`` then sizes and buffers the new nets with every start cell and net held.
     - ``equiv`` of both ECO configurations against the resynthesized patched copy; their ``electrical`` items; cells added in the ECO record (``runs/code_range.rst``)
   * - E2
     - The released ECO stage times with the start's SPEF, which has no parasitics for new wires. The 224 code nets gain loads and are rerouted but keep their old values. On IHP a repair that read +0.096 ns in its session read -0.103 ns after extraction. ASAP7 hold is +2.5 ps at the fast corner, and its scan paths are hold-critical.
     - high
     - Timing is judged only after the edited database is written and extracted by the final report, in a session of its own. Both modes are timed at the slow and fast corners on that extraction, and repairs touch new cells and nets only.
     - The sign-off run of both ECO configurations (setup and hold, both modes, all corners); the ECO record's table of extracted slack before and after
   * - E3
     - Rerunning the released ECO stage's margins (0.2 ns setup and 0.05 ns hold on IHP) against a start at +0.172 and +0.043 ns makes every unchanged endpoint in that gap a miss. Resizing start cells then moves them in detailed placement, and hold buffers reroute signed-off nets.
     - medium
     - Every start cell and net is dont_touch before any repair, and every start cell is locked in place. The margins apply to the new logic only.
     - ``[frozen]`` placement, clock tree, pins, pin order and outline of both ECO configurations; the ``cells_moved`` goal at 0
   * - E4
     - The released codes and dither run checks that tap 9's Q code reaches -64 and that ``CODE[9]`` reads 0xC0, so it cannot pass on the patched design. The bench already has twelve runs, the sign-off command's limit.
     - medium
     - The bench keeps twelve runs. The rail section of ``test=codes_dither`` becomes the directed case: every tap's I and Q codes to both rails at steps 7 and 1, +63 and -63 checked at the ports and in ``CODE[k]`` reads. A monitor in every run fails on -64 at any tap port.
     - The patched bench under both ECO configurations (bench, coverage, mutants); the released bench under the released configurations; ``scripts/check_code_range_mutants.sh``
   * - E5
     - A bound on rerouted nets of twice the new cones' size cannot be met, because the ``frozen`` check counts every net whose shapes differ, new and removed ones too, and the 224 code nets each gain a load.
     - medium
     - The bounds on ``cells_added`` and ``nets_rerouted`` are the figures of a dry run, stated with their derivation (nets whose pins change, plus the neighbours that the router rips up).
     - The goals of both ECO configurations; their derivation in the ECO record
   * - E6
     - On ASAP7 the worst bit-0 input of a code register has 15.2 ps of setup slack at the slow corner, and an OR gate in series with it takes about 25 ps there. A detector that reads the next-value nets adds its own levels on top. On IHP bits 1 to 6 have at least 0.397 ns, against a setup margin of 0.2 ns for the new logic, which leaves no room for two more levels after them.
     - high
     - The detector reads signals a stage earlier: the code flop outputs, the move flags, the ``STEP`` flops and the compute reset. It gives -64 for the result when the code lies in -64 to -57 and the step down reaches -64. On ASAP7, where a register's bit-0 slack is under 45 ps, the last gate of bit 0 is rebuilt with the detector as one more input (NOR2 as OAI21, OA21 as AO221, AND2 as AO21), so no level is added. The removed gates are listed under ``[frozen]`` ``except`` with that reason. The rest, and every register on IHP, get an OR2 in series.
     - ``eco/code_range/c7_timing.tcl`` on the released and the edited databases (ECO record); ``equiv`` and slack of the ASAP7 ECO configuration

Review of the release 1.3 compute-reset change
----------------------------------------------

The change to the APB domain's view of ``rst_n`` and to the requests (an ECO
on the signed-off databases of release 1.2) was worked through the
specification, the release 1.2 netlists and the sign-off command's crossing
rules before the patch was written. Each row gives a way of mending the two
faults that fails, and the fix that was taken.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - Raising the request one pclk edge after the completing edge, once the view has had an edge to catch a pulse, only moves the window. A pulse that starts after the completing edge and ends more than two clk edges before the next one still lets the request rise after the compute domain has left reset, and the compute domain takes it.
     - high
     - A copy of each request register clears asynchronously from the pclk synchroniser of ``rst_n`` and drives the crossing. It stays low from the fall of ``rst_n`` until the synchroniser releases.
     - ``test=core_reset_pulse`` at both levels' clocks
   * - C2
     - Letting the decisions read the asynchronously cleared request makes ``COMMIT_BUSY`` fall between pclk edges. A ``COMMIT`` write that waits behind a commit in flight then completes without error at the edge at which ``CORE_RESET`` is set, against the interface rule, and the access state can go metastable.
     - high
     - The decisions keep the synchronous registers (``commit_pending``, ``read_pending``), and only the copies that cross clear asynchronously.
     - ``test=core_reset``, ``test=core_reset_view``; ``equiv`` of both configurations
   * - C3
     - A view register fed from the existing synchroniser's first stage gives that stage a second load, and a view register fed from its output releases one pclk edge late. The first fails ``crossings`` (a chain's stages may feed only the next flop), and the second moves the edge at which ``CORE_RESET`` clears, which ``test=core_reset`` checks at the last edge of ``CORE_RESET`` and the first edge after it.
     - medium
     - The view has a synchroniser of its own (``reset_view_sync``), whose second stage has no clear. It asserts at the first pclk edge after ``rst_n`` falls and releases at the second edge after it rises, as before.
     - ``crossings`` of both configurations; ``test=core_reset``
   * - C4
     - ASAP7 has no scan flop with an asynchronous clear, and on IHP a flop added to a chain in an ECO would change the chain's length and its order at the ports. The scan check fails on any unscanned flop.
     - low
     - The two request copies and the view's first stage stand outside the chains on both kits, and the scan check names them (``ASYNC_FLOPS``). The registers that the decisions read stay in their chains.
     - ``scripts/check_scan_shift.sh`` on both ECO databases

Review of the release 1.3 spare-cell plan
-----------------------------------------

The plan for the spare cells (clusters of spare cells with tied inputs, added
as an ECO on the signed-off databases of release 1.2) was read against the
requirements, the release 1.2 design and records, both kits' libraries and
the sign-off command's notes on ECOs. The reading looked for cases in which
the spare ECO would fail sign-off, an own check or a goal, or disturb the
signed-off timing. Release 1.3 is not yet signed off, and the last column
names the run that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The ``[frozen]`` clock-tree item counts every flop and clock gate that is added. With ``clock_tree`` kept and no exception, the spare flops and clock gates, 38 and 19 on ASAP7 and 46 and 23 on IHP, fail ``frozen`` on both levels, although no clock reaches them.
     - high
     - The spare flops and clock gates are listed under ``[frozen]`` ``except`` by their instance-name patterns (``spare_c*_flop_*`` and ``spare_c*_gate_*``), with the reason that their clock inputs are tied low.
     - ``frozen`` of ``tap_adapt_asap7_spares`` and ``tap_adapt_sg13g2_spares``
   * - S2
     - Five or six tie cells in a cluster cannot hold its tied inputs to 8 loads a tie. An IHP cluster ties 61 inputs low (50 gate inputs, with 3 on each MUX2, 8 flop inputs and 3 clock-gate inputs) and 2 resets high, which takes 8 TIELO and 1 TIEHI. A ``cells_added`` bound of 690 (23 clusters of 30 cells) then fails by 92, and fewer ties break IHP's fanout limit of 8.
     - high
     - One tie cell serves at most 8 tied inputs, which gives 8 TIELO on ASAP7 (63 inputs) and 8 TIELO and 1 TIEHI on IHP. A cluster is 33 cells on ASAP7 and 34 on IHP, and the ``cells_added`` bounds are 627 and 782 (1.7% of the placed cells).
     - The ``cells_added`` goal and the ``electrical`` fanout items of both spare configurations
   * - S3
     - ASAP7's library has no two-input mux, so a cluster with 2 MUX2 cannot be built there, and a check for a spare of every kind fails everywhere on ASAP7.
     - medium
     - Each kit has its own cluster list. On ASAP7 two more AO22 take the place of the MUX2 pair, each of them a mux together with one of the cluster's inverters.
     - The ECO's spare list on both levels, and the distance check over every kind
   * - S4
     - A distance bound of 25 um (ASAP7) and 230 um (IHP) hardly exceeds the grid's half-pitches (23.0 um and 219.9 um), so a cell at a grid corner is at the limit before its cluster sits up to 8 um or 80 um off the grid point inside its window. An IHP cluster also spreads over about 40 x 40 um at 73.6% utilization, and a cluster moved to another window fails the check by construction.
     - medium
     - The bound is the half-pitches plus the window's, 31 um on ASAP7 and 300 um on IHP, measured from every start cell to a spare of every kind. A cluster moved to another window stays within it.
     - ``scripts/check_spare_distance.sh`` on both spare databases, and on a bad input (``tests/cases/spare_distance_bad.txt``), on which it must fail
   * - S5
     - dont_touch does not hold start wires. In release 1.2 the ASAP7 router rerouted 228 untouched neighbours, and the worst ASAP7 setup path (``u_config/update_step[2]`` to ``u_update/code_i[88]``, +7.0 ps) lost about 8 ps to a load of 0.93 fF. Under 1 fF of coupling or detour on its nets takes it below zero, and with no repair of start cells allowed the timing loop cannot end.
     - medium
     - No window holds a start net of a path with under 20 ps of setup slack on ASAP7 or 0.2 ns on IHP. A start path that still loses its margin is mended by moving the cluster whose wires disturbed it, or by holding the start wiring as special nets while the tie nets are routed. No start cell is touched.
     - Extracted timing of both modes at the slow and fast corners on each spare database, before and after the ECO (``runs/spares.rst``), and the sign-off slack of both spare configurations
