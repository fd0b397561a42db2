Integration notes
=================

The block is handed to two products: the FinFET full-duplex cellular and
Wi-Fi transceiver (tap_adapt_asap7) and the SiGe full-duplex front-end chip
(tap_adapt_sg13g2). Both come from the same RTL, with 4 correlator lanes.

Releases
--------

Release 1.2 drives tap codes from -63 to +63. Release 1.1 drove -64 as well,
when a code was stepped down to the rail, and the taps of both products have
no setting for it. The change is a functional ECO on the signed-off layouts of
release 1.1 (``tap_adapt_asap7_code_range`` and
``tap_adapt_sg13g2_code_range``), which keeps the ports, pins and their order,
the outline, the clock tree and the place of every cell. New cells lie
beside the code registers in the east band. The views, timing models
included, must be taken again from release 1.2, since the code register
inputs have new logic and some nets in the east band were routed again.

========= ============================ =====================================
Release   Tap codes                    Database
========= ============================ =====================================
1.1       -64 to +63                   ``build/LEVEL/eco/results``
1.2       -63 to +63                   ``build/LEVEL/code_range/results``
========= ============================ =====================================

Views
-----

``make views LEVEL=...`` writes the hand-off views of release 1.2 into
``build/LEVEL/views`` from the routed database of the code-range ECO
(``build/LEVEL/code_range/results``), the one that sign-off of the ECO
configuration reads. ``make views LEVEL=... VIEWS_OF=1.1`` writes those of
release 1.1 into ``build/LEVEL/views-1.1`` from the database of the released
ECO stage (``build/LEVEL/eco/results``).

========================= ============================================================
File                      Content
========================= ============================================================
``tap_adapt.gds``         the routed layout with fill, as the ECO wrote it
``tap_adapt.lef``         abstract with the signal pins on their routing layers, VDD and
                          VSS on M9 (ASAP7) or TopMetal2 (IHP), and an obstruction over
                          the block on every layer that it uses
``tap_adapt_CORNER.lib``  timing model of the functional mode at the kit's slow, typical
                          and fast corner (CORNER is slow, typ or fast)
``tap_adapt.v``           netlist without fill, tap and decap cells
``tap_adapt_pg.v``        netlist of every cell with its supply pins and the VDD and VSS
                          ports, for LVS
``tap_adapt.spef``        parasitics of the routed layout at the nominal corner of the
                          kit's extraction rules
``tap_adapt_MODE.sdc``    constraints of the mode (func or shift) with the clock tree built
========================= ============================================================

Each timing model is written in an OpenROAD session of its own, with only the
Liberty of its corner loaded. With several corners in one session, the model
of the fast corner got the clock-to-output delays of the slow corner, which
hides hold misses at the parent. On IHP each model reads the SPEF of its own
corner, scaled as sign-off scales it (1.12 at slow, 0.88 at fast); ASAP7's
extraction rules hold one corner, which all three models use.
The models and the SDC files are written from the mode's constraints without
``set_driving_cell``, because a timing model otherwise counts the port driver
into every arc of its port. The parent must therefore give the driver of each
input in its own constraints. The SDC files keep the block's clocks,
uncertainties, port delays, output loads, exceptions and 5% derating. There is
no timing model of scan shift, which is timed flat from the netlist, the SPEF
and ``tap_adapt_shift.sdc``.

The logical netlist leaves out the cells without a signal pin, which are the
fill, tap and decap cells. Tie cells and antenna diodes stay, since they drive
or load nets that the SPEF names. The netlist with power pins holds every cell
of the layout, because the decap cells contain transistors that LVS extracts.

Read-back
~~~~~~~~~

``scripts/read_views.sh LEVEL [VIEWS]`` reads the views back in the tools that
consume them. It fails on a missing or empty file, on any warning or error
while a view is read, and on a report that it cannot parse. The kit's own
Liberty and LEF warnings are left out. It prints a PASS or FAIL line for each
item, then what was read and what was not.

======================= ========= ==================================================
View                    Tool      Check
======================= ========= ==================================================
LEF abstract            OpenROAD  macro of class BLOCK; a pin for each port of the
                                  netlist, with its direction, and for VDD and VSS;
                                  signal pins on routing layers up to M7 or Metal5,
                                  supply pins on M9 or TopMetal2
Liberty, each corner    OpenROAD  cell ``tap_adapt`` with a pin for each port and
                                  supply; setup, hold and clock-to-output arcs of
                                  ``clk`` and ``pclk``; an arc at every other port
                                  that has a load and is not constant in the
                                  functional mode
netlist with power pins OpenROAD  linked against the kit's LEF cells; its ports are
                                  the pins of the abstract; every supply pin of every
                                  cell is on the port of its kind
netlist                 OpenSTA   linked against the kit's slow and fast Liberty;
                                  no load without a driver
SPEF                    OpenSTA   every driver annotated except those without a
                                  load, and none in part
SDC, each mode          OpenSTA   clocks defined; ``report_checks -path_delay
                                  min_max`` gives a setup and a hold path, and their
                                  slack is printed
======================= ========= ==================================================

The drivers without a load are the unread sign-extension bits of the residual
stream (``s_res_tdata[15:10]`` and ``s_res_tdata[31:26]``) and the outputs of
the clock tree's dummy load cells. They have no net in the SPEF. ``scan_en``
is held at 0 in the functional mode, so the models have no arc at it.

The read-back does not read the GDS, on which the sign-off command runs DRC and
LVS, and it runs no LVS on ``tap_adapt_pg.v``. It checks that the timing models
have their arcs, not that their values agree with flat timing of the netlist.
The slack that it prints is not judged, because the SPEF is nominal and the
inputs have no driver. Sign-off judges timing with its own extraction.

The figures of the read-back (pins by layer, arcs by clock, unannotated
drivers, worst setup and hold slack of each mode) depend on the final runs and
are not given here. ``scripts/read_views.sh LEVEL`` prints them.
``tests/cases/read_views.sh`` removes a pin from the LEF abstract and cuts a
Liberty model in half, and the read-back fails on each.

The read-back was run on the views that ``make views`` wrote before the netlist
with power pins was added. They fail it on the missing ``tap_adapt_pg.v`` and
on the logical netlist, which lacked the ASAP7 tie cells and the IHP antenna
diodes, so the views of both levels must be written again.

Outline
-------

Each level is one flat block without macros. The die is a 1.5:1 rectangle
(width over height). Its core is the synthesized cell area at 54% on ASAP7 and
52% on IHP, and sits 2 um (ASAP7) or 20 um (IHP) inside the die edge. Scan
replacement follows the floorplan (and on IHP the reset ties), so the placed
design starts at 57.9% on ASAP7 and 65.0% on IHP, above the specification's
starting utilization of 54% and 52%. That miss is listed in
``signoff/pending``. The IHP margin holds the power ring. The specification
limits the die as follows.

================ =============== ==============
Level            Die area        Width / height
================ =============== ==============
tap_adapt_asap7  8,900 um2       1.49 to 1.51
tap_adapt_sg13g2 1,045,000 um2   1.49 to 1.51
================ =============== ==============

.. include:: integration_figures.rst
   :start-after: .. figures outline
   :end-before: .. figures timing

Pins
----

Every signal pin is on the die edge, on the nearest routing track of its layer.

===== ================================================ ===== ===== =======
Edge  Ports                                            Pins  ASAP7 IHP
===== ================================================ ===== ===== =======
west  ``s_ref_tvalid``, ``s_ref_tdata[15:0]``          17    M4    Metal3
west  ``s_res_tvalid``, ``s_res_tdata[31:0]``          33    M4    Metal3
east  ``tap_i[111:0]``, ``tap_q[111:0]``               224   M4    Metal3
south ``psel`` to ``pslverr`` (APB), ``presetn``       82    M5    Metal2
south ``clk``, ``pclk``                                2     M5    Metal2
south ``rst_n``, ``scan_en``, ``scan_in[7:0]``,        18    M5    Metal2
      ``scan_out[7:0]``
===== ================================================ ===== ===== =======

The reference pins sit at the north end of the west edge, beside history
segment 0, and the residual pins over the middle half of the lane rows. On the
east edge the codes of taps l, l + 4, l + 8 and l + 12 sit beside lane row l,
lane 0 at the north. On both edges buses run least significant bit first,
from south to north, and each tap's I code comes before its Q code.

On ASAP7 the south edge holds, from west to east, the APB ports (``psel``,
``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``prdata``, ``pready``,
``pslverr``) and ``presetn``, then ``pclk`` and ``clk`` within 2 um of the
die's middle, then ``rst_n``, ``scan_en`` and each chain's ``scan_in`` and
``scan_out`` in chain order. On IHP ``rst_n``, ``scan_en``, ``clk``, ``pclk``
and ``presetn`` sit within 10 um of the core's middle. Chains 0 to 6 each have
their ``scan_in`` at the west corner and their ``scan_out`` at the east corner
of one of seven stripes of equal width, and the APB ports lie between
``scan_in[7]`` and ``scan_out[7]`` inside the fifth stripe. The south edge
runs from west to east in the same bit order. ``make check-floorplan`` holds
the placed design to these edges, with ``clk`` and ``pclk`` in the middle
third of the south edge and no signal pin above M7 or Metal5. The supply
pins are described under `Power grid and static drop`_.

Clocks
------

================== ========== ========== ===================
Clock              ASAP7      IHP        Mode
================== ========== ========== ===================
``clk``            1.000 ns   6.024 ns   functional
``pclk``           5.000 ns   20.0 ns    functional
``clk``, ``pclk``  10 ns      40 ns      scan shift
================== ========== ========== ===================

Both clocks carry 30 ps of setup and 8 ps of hold uncertainty on ASAP7, and
150 ps and 50 ps on IHP, in both modes. Cell and net delays are derated by 5%
early and late. The two clocks are asynchronous, and the parent needs no phase
relation between them. In the functional mode the pclk period must be at
least twice the clk period. The parent may stop pclk outside an APB reset;
accesses and handshakes in flight continue when it runs again. Every path
between them ends in a two-flop synchroniser or in a register that a handshake
qualifies, and is bounded at 1.0 ns (ASAP7) or 6.0 ns (IHP) by
``set_max_delay -ignore_clock_latency`` with no hold check. The clock tree is built inside the block from the ``clk`` and
``pclk`` pins, with root gates for the history and each lane.

The port budgets below count from the mean arrival of each clock at the
block's port registers. The parent should therefore clock its own registers
on these paths at that arrival, or count the difference into its budget.

.. include:: integration_figures.rst
   :start-after: .. figures clocks
   :end-before: .. figures power

Port timing
-----------

The block's input and output delays are given below, the greatest for each
level and the least for both.

============================================= ====== ======== ========= =====
Ports                                         Clock  ASAP7    IHP       Least
============================================= ====== ======== ========= =====
``s_ref_*``, input                            clk    400 ps   2.4 ns    0
``s_res_*``, input                            clk    500 ps   3.0 ns    0
``tap_i``, ``tap_q``, output                  clk    450 ps   2.7 ns    0
APB inputs and outputs                        pclk   2.5 ns   10.0 ns   0
``scan_en``, ``scan_in[6:0]``,                clk    500 ps   3.012 ns  0
``scan_out[6:0]``
``scan_in[7]``, ``scan_out[7]``               pclk   2.5 ns   10.0 ns   0
every port in scan shift                      as     5 ns     20 ns     0
                                              above
============================================= ====== ======== ========= =====

An input's figure is the time that the parent may take from the clock edge to
the pin, and its least figure means that the data must not change before the
edge. An output's figure is the time that the parent's path from the pin to
its capturing register may take, setup included, and its least figure means
that the parent may require no hold time at the pin. The reference stream has
the shorter input budget because the TX datapath is adjacent. The residual
stream comes from the ADC back end across the die. APB has half the pclk
period on each side.

The block was timed with a BUFx4_ASAP7_75t_R (ASAP7) or sg13g2_buf_4 (IHP)
driving every input and 10 fF or 20 fF on every output, and the parent's
drivers and loads should be no worse. ``rst_n`` and ``presetn`` are
asynchronous. Inside the block they reach only their synchronisers, bounded at
1.0 ns or 6.0 ns, so the parent has no timing to meet at them beyond a clean
edge. In the functional mode ``scan_en`` must be held at 0.

Resets
------

=========== ====== =================================================================
Reset       Domain Synchroniser
=========== ====== =================================================================
``rst_n``   clk    asserts at once and releases two clk edges after ``rst_n`` rises
``presetn`` pclk   asserts at once and releases two pclk edges after ``presetn`` rises
=========== ====== =================================================================

Both resets are active low and asynchronous. Two more synchronisers on pclk
take ``rst_n`` into the APB domain. One clears the requests to the compute
domain at once. The other gives the APB domain its view of ``rst_n``
(``STATUS.CORE_RESET``), which changes only at pclk edges, from the first edge
after ``rst_n`` falls to the second edge after it rises.
Control flops reset synchronously from the synchroniser outputs, so each clock
must run while its reset is asserted and for two edges after the release.
Datapath flops have no reset.

The block requires no order between the two resets. At power-up the bench
asserts both with both clocks running, holds them for six pclk cycles and
releases them together. Between two separate releases, the block is in the
state that a reset of the later domain alone gives.

============== ==================================================================
Reset alone    Effect
============== ==================================================================
``rst_n``      The sequencer, the pipeline flags, the tap codes (to 0), the LFSR
               (to its seed), the bank valid bits and ``STATUS.CONFIG_VALID``
               are cleared. History and gradient flops keep their values, but
               gradient reads return 0 until their bank is captured again.
               Stream samples are dropped while the reset lasts, and no window
               starts until software commits again. While the APB domain sees
               the reset, every access that needs the compute domain completes
               with ``pslverr`` and data 0, a commit or read whose handshake it
               cuts is cancelled, and a held gradient pair is released.
               A read whose ``pready`` rises at the edge at which the APB
               domain first sees the reset completes normally with its data.
``presetn``    The registers return to their reset values, with ``FREEZE``
               set, and both requests drop in the first pclk cycle. The staging
               registers take their reset values two pclk cycles later. While
               the APB domain is in reset, ``pready``, ``pslverr`` and
               ``prdata`` are 0, so no transfer completes. The compute domain
               keeps running and freezes at its next window boundary. A commit
               that the compute domain has already seen completes from the
               unchanged staging set, and any other is lost.
============== ==================================================================

The first accesses after each reset are specified in Interface, section Reset
and first access. The bench tests each reset alone in mid-traffic, with an
access in the first cycle after it (Verification, section Runs).
``scripts/check_reset.sh`` simulates each reset alone in four-state logic on
the RTL and on a netlist, and checks that the tap codes and the APB outputs
are known after it.

Scan
----

Eight chains are stitched by location after global placement. Chains 0 to 6
hold the clk flops and chain 7 the pclk flops, so that no chain changes clock,
and chains 0 to 6 differ in length by at most two flops. The first stages of
the synchronisers are left out of the chains.

In the shift mode ``scan_en`` is 1, which opens every clock gate and selects
the scan inputs, and both clocks run at 10 ns (ASAP7) or 40 ns (IHP). Every
port then has half the shift period on each side. A capture cycle with
``scan_en`` at 0 is covered by the timing of the functional mode. The fall of
``scan_en`` ahead of the capture edge, which must reach every scan
multiplexer and clock-gate test pin within one shift period, is not timed in
sign-off, because both sign-off modes hold ``scan_en`` by case analysis.
Timed with ``scan_en`` free in the shift mode (``make core-reset-timing``),
the worst scan-enable pin of release 1.3 has the setup slack given in the
README. The shift mode is timed flat from the netlist, the SPEF and
``tap_adapt_shift.sdc`` (see `Views`_).

``make check-scan LEVEL=...`` (``scripts/check_scan_shift.sh``) traces every
chain in the routed database, prints its length and its count of inversions,
and shifts a pattern through all eight chains in a netlist simulation. The
lengths depend on the final layout and are taken from that check. The ASAP7
scan flops have only an inverting output, so the polarity at each
``scan_out`` follows the chain's count of inversions.

Timing
------

Sign-off times both modes at the slow, typical and fast corners, flat, with
parasitics that it extracts itself and 5% derating. The worst paths of each
mode and corner are in the sign-off run's ``timing`` folder.

.. include:: integration_figures.rst
   :start-after: .. figures timing
   :end-before: .. figures clocks

Power
-----

Power is given for two runs of the bench on the routed netlist: the workload
(``test=workload``, windows of 1,024 samples, a hold-off of 64 and full-scale
random streams) and the idle state (``test=idle``, ``FREEZE`` set with both
streams running), each over the window that the run prints. Sign-off reports
the workload at the typical corner. ``scripts/power_corners.sh LEVEL DATABASE``
gives both runs and the leakage at the slow, typical and fast corners from one
netlist simulation, with the same traces and windows as
``scripts/check_idle_power.sh``. Each corner is analysed in an OpenROAD session
of its own, with only its own Liberty loaded, the clock tree propagated and
parasitics extracted from the routed database. Both kits ship a separate
typical Liberty, TT at 0.70 V and 25 C on ASAP7 and typ at 1.20 V and 25 C on
IHP.

The activity comes from a simulation without cell delays, so glitch power is
left out. Leakage depends on the state of each cell, so it is given for both
runs. The specification's idle limit (15% of the workload's power at the
typical corner, with at least 90% of flops behind clock gates) is judged by
``make check-power``, which times the clocks as ideal, so its ratio differs
slightly from the idle share below.

.. include:: integration_figures.rst
   :start-after: .. figures power
   :end-before: .. figures drop

Power grid and static drop
--------------------------

============ ============================================ ============================================
Item         tap_adapt_asap7                              tap_adapt_sg13g2
============ ============================================ ============================================
Supply pins  ``VDD`` and ``VSS`` on M9                    ``VDD`` and ``VSS`` on TopMetal2
Rails        M1 and M2, 0.018 um                          Metal1, 0.44 um
Straps       M5 0.12 um and M6 0.288 um every 5.4 um,     TopMetal1 and TopMetal2, 2.2 um every
             M7 0.544 um every 10.8 um                    75.6 um
Mesh         M8 2.0 um and M9 2.1 um, each net every      ring on TopMetal1 and TopMetal2, 5.0 um
             6.25 um                                      wide, 4.5 um outside the core
Feed points  along the M9 straps wholly under each of     both ends of every TopMetal2 strap, on the
             the parent's bump pads                       ring at the west and east edges
Drop limit   2% of the supply                             3% of the supply
============ ============================================ ============================================

The ASAP7 block sits under the parent's bumps. These are 16 um pads, each
rail's 50 um apart, with ``VSS`` offset from ``VDD`` by half a pitch in both
directions and a ``VDD`` bump over the die's centre. Every pad covers two or
three M9 straps of its own net, and sign-off feeds each such strap at five
points 3 um apart under the pad. A parent whose bumps lie at another offset to
the block changes the feed points, and the drop must then be analysed again
with them. The IHP block is fed at its edge, where the parent must connect its
supply to every strap end on the ring. The feed points of both levels are
listed in the sign-off configuration as ``power.sources``.

Sign-off analyses static drop at the typical corner, with the workload's power
and ideal supplies at the feed points.

.. include:: integration_figures.rst
   :start-after: .. figures drop
   :end-before: .. figures end

The drops of the levels add. The block's share of the chip's static drop
budget is its limit, 2% of the supply on ASAP7 and 3% on IHP, from its feed
points down. The parent's grid must bring the supply to every feed point
within the chip's budget less that share. The share is the limit and not the
measured drop, so that a later change that stays within the limit leaves the
parent's budget as it is. A feed point that the parent leaves out raises the
block's drop above the figures given here.

Threshold voltages
------------------

The ASAP7 level uses the kit's LVT, RVT and SLVT cells (suffixes ``_L``,
``_R`` and ``_SL``), and IHP has one flavour. LVT is the ASAP7 flow's first
flavour, so the flops and the clock tree are LVT. After
routing, the final stage first makes the cells on failing slow-corner paths
one flavour faster. It then moves cells with more than 15 ps of setup slack to
RVT, or from SLVT to LVT, as long as the worst path through each keeps 15 ps.
Flops, clock gates and the clock tree keep their flavour, so the clock
arrivals and port budgets stay as closed. A swap that breaks a slew or
capacitance limit is taken back.

The specification asks for at least 35% RVT and at most 28% SLVT by cell
count, with fill, tap and decap cells left out and no new violation at either
corner. ``make check-vt`` (``scripts/check_vt_mix.sh``) counts the flavours in
the routed database and judges both shares. The mix depends on the final
layout and is taken from that check.

Spare cells
-----------

Release 1.3 adds spare cells to the layouts of release 1.2, so that a later
mask revision can take a small logic change in the metal layers alone.
Release 1.3 is not yet signed off.

Each layout carries clusters of spare cells with tied inputs. On ASAP7 a 4 x 4
grid of clusters covers the 111.4 x 72.6 um core, and one more cluster sits
beside each of the update unit, the register file and the sequencer. That is
19 clusters of 33 cells, 627 cells in all. On IHP a 5 x 4 grid covers the
1,211.5 x 790.0 um core, with the same three clusters beside the units, which
gives 23 clusters of 34 cells, 782 cells in all. The ASAP7 spares are RVT
cells (suffix ``_ASAP7_75t_R``).

Every spare is named ``spare_cNN_KIND_K``. NN is the cluster number. The grid
clusters are numbered row by row from the south-west corner, 00 to 15 on ASAP7
and 00 to 19 on IHP, and the three clusters beside the units follow. KIND is
given below, and K counts the cells of one kind in the cluster from 0.

============= =================== ==================== =========== =================
Kind          ASAP7 cell          IHP cell             Per cluster KIND
============= =================== ==================== =========== =================
NAND2         ``NAND2x1``         ``sg13g2_nand2_1``   4           ``nand2``
NOR2          ``NOR2x1``          ``sg13g2_nor2_1``    4           ``nor2``
inverter      ``INVx1``           ``sg13g2_inv_1``     2           ``inv``
buffer        ``BUFx2``           ``sg13g2_buf_1``     2           ``buf``
AOI21         ``AOI21x1``         ``sg13g2_a21oi_1``   2           ``aoi21``
OAI21         ``OAI21x1``         ``sg13g2_o21ai_1``   2           ``oai21``
AOI22         ``AOI22x1``         ``sg13g2_a22oi_1``   2           ``aoi22``
XOR2          ``XOR2x1``          ``sg13g2_xor2_1``    2           ``xor2``
two-input mux ``AO22x1`` with one ``sg13g2_mux2_1``    2           ``ao22`` (ASAP7),
              of the inverters                                     ``mux2`` (IHP)
scan flop     ``SDFHx1``          ``sg13g2_sdfrbpq_1`` 2           ``flop``
clock gate    ``ICGx1``           ``sg13g2_slgcp_1``   1           ``gate``
tie low       ``TIELOx1``         ``sg13g2_tielo``     8           ``tielo``
tie high      none                ``sg13g2_tiehi``     0 (ASAP7),  ``tiehi``
                                                       1 (IHP)
============= =================== ==================== =========== =================

The ASAP7 library has no two-input mux, so two ``AO22x1`` stand in for the
mux pair, each forming a mux with one of the cluster's inverters.

Every input is tied so that the output is static. The gate inputs, the clock
gate's clock, enable and test enable, and the flops' clock, data, scan data
and scan enable go to a TIELO. The active-low reset of the IHP flop goes to
the TIEHI. No tie drives more than 8 inputs. An ASAP7 cluster ties 63 inputs
low, and an IHP cluster 61 low and 2 high. Outputs are left open. The tie
nets are named ``spare_cNN_low_K`` and ``spare_cNN_high_K``.

===== ============================================= ======================================
Tie   ASAP7 pins                                    IHP pins
===== ============================================= ======================================
TIELO every gate input, ``SDFHx1`` ``D``, ``SI``,   every gate input, ``sg13g2_sdfrbpq_1``
      ``SE`` and ``CLK``, ``ICGx1`` ``ENA``, ``SE`` ``D``, ``SCD``, ``SCE`` and ``CLK``,
      and ``CLK``                                   ``sg13g2_slgcp_1`` ``GATE``, ``SCE``
                                                    and ``CLK``
TIEHI none                                          ``sg13g2_sdfrbpq_1`` ``RESET_B``
===== ============================================= ======================================

The spare flops have no clock and take no clock power. They are outside the
scan chains. A spare flop taken into use is therefore unscanned, and the
change that uses it must say so.

Every start cell lies within 31 um (ASAP7) or 300 um (IHP) Manhattan distance
of a spare of every kind. The bound is the grid's half-pitches plus those of
the window in which a cluster is placed. ``scripts/check_spare_distance.sh``
checks it on each level's spare database.

``make views`` writes a spare list for each level with the views
(``spares.csv`` in the views folder). It gives the instance, cell, location
and cluster of every spare.

A metal-only change reconnects spare inputs from their tie nets to the logic,
and spare outputs to their loads, in the metal layers only. The cells stay in
place. The change is proved by a sign-off configuration whose ``[frozen]``
table has the release 1.3 database as its start and keeps:

.. code-block:: toml

   keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

``base_layers`` requires the same cells in the same places, fill included, so
only the metal and via layers may differ. The changed nets appear in the
figure ``nets_rerouted``. A spare flop taken into use must be clocked from an
existing clock net or clock-gate output, and stays outside the scan chains.
No metal-only change has been made on these layouts.

Software
--------

After a compute reset, software writes the configuration, commits it, checks
``STATUS.CONFIG_VALID`` and clears ``CTRL.FREEZE`` (Interface, section
Commit). The converged radio normally sits with ``FREEZE`` set and both
streams running, which is the idle state whose power the specification
limits.

The codes step against the sign of the conjugate correlation, which reduces
the residual only if tap k adds its code (I + jQ) times its delayed reference
to the received signal, so the canceller must apply the codes with that sign.

Figures
-------

The tables above that come from runs are read from ``integration_figures.rst``,
which ``scripts/integration_figures.py`` writes from the sign-off report of
each level (``build/signoff/LEVEL/report.json``) and from the output of
``scripts/power_corners.sh`` on the same routed database. Each table names its
run and commit, and the first line of the file gives the command. It holds
both releases: ``tap_adapt_asap7`` and ``tap_adapt_sg13g2`` are release 1.1,
and ``tap_adapt_asap7_code_range`` and ``tap_adapt_sg13g2_code_range`` are
release 1.2, whose figures are the ones for integration. The file is written
again after every ``make signoff`` and is not edited by hand. The script fails without writing the file when a report is missing,
when a check that the tables need is absent or was not run, when an item
cannot be parsed, or when the power figures come from another database than
the sign-off run.

The extraction rules of both kits hold one corner. Sign-off uses ASAP7's one
set at every corner and scales IHP's nominal capacitance by 1.12 at the slow
corner and 0.88 at the fast one, and ``scripts/power_corners.sh`` does the
same. Slack and power at the slow and fast corners therefore rest on a
typical wire model and are marked as estimates.
