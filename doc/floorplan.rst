Floorplan, power and clocks
===========================

Each level is one flat block. Data flows west to east along the long side:
streams enter on the west, the history and its selects sit in a band beside
them, the lanes fill the middle, and the gradient bank, the update unit and
the tap-code registers sit on the east edge next to the canceller's DAC
latches. The APB register file, the crossings and the sequencer sit in a
band along the south edge, where the clocks and APB enter. Structure is kept
by hierarchical synthesis, placement bands and pre-placed registers, not by
hardened sub-blocks, because the select fabric joins the history to every
lane and a hardened lane would add a second set of port budgets on a 1 GHz
clock. The floorplan scripts find every cell by its instance name.

This follows the pre-placement of critical logic and the grouping by data
flow described in Multi-Million Logic Gate Synthesis Methodology (sections
5.2.1.3 and 6.1.2), and keeps the wide multiplexers next to the registers they read,
as Towards Layout-Friendly High-Level Synthesis (section 2) recommends for
mux-heavy datapaths.

Outline
-------

The die is a 1.5:1 rectangle. The core's area is the synthesized cell area
at the starting utilization, and its shape is chosen so that the core plus
its margin on each side gives the 1.5:1 die (``CORE_ASPECT_RATIO``, the
core's height over its width, in ``flow/KIT/config.mk``). The figures are
those of the floorplan stage, with the core snapped to the rows and sites:

================= =========== ============ =========================== ========================
Level             Cell area   Utilization  Die (w x h), area            Core (w x h), area
================= =========== ============ =========================== ========================
tap_adapt_asap7   4,394 um2   54%          115.479 x 76.985 um,         111.402 x 72.630 um,
                                           8,890.2 um2                  8,091.1 um2
tap_adapt_sg13g2  500,595 um2 52%          1,251.680 x 834.500 um,      1,211.520 x 790.020 um,
                                           1,044,527 um2                957,125 um2
================= =========== ============ =========================== ========================

The ASAP7 core has a 2 um margin to the die. The IHP core sits 20 um inside
the die for the power ring. The die limits of the specification are 8,900 um2
and 1,045,000 um2, with a width over height of 1.49 to 1.51.

Bands
-----

=========== ================================================= =======================================
Band        Contents                                          Size (ASAP7)
=========== ================================================= =======================================
west        input registers and residual broadcast registers  2.7 um wide (two flop widths)
select      history segment s and the first-level selects of  28.4 um wide, eight rows
            segment s, in row s; the lane delay registers
            in the row at the middle of their lane
lanes       four rows, lane 0 at the north, multiply, combine 40.0 um wide, four rows
            and accumulate flowing east
east        gradient bank with its read multiplexers, update  35.2 um wide
            unit, update configuration, tap-code registers
south       APB register file, staging, holding register,     4.9 um high
            crossings, reset synchronisers, sequencer
=========== ================================================= =======================================

Each band is sized from the synthesized area of its cells at one utilization
(61.6% on ASAP7), so that no band starts denser than the block. The lanes
take what the other bands leave. Narrow strips along the west, east and south
edges stay outside the bands for the pre-placed port registers and port
buffers, because the placers keep every cell that is not a member of a region
out of all regions. The band groups are removed after global placement so
that repair, clock and hold buffers can sit beside their loads.

Pins and pre-placed cells
-------------------------

================ ======= =====================================================================
Ports            Edge    Order
================ ======= =====================================================================
``s_ref_*``      west    beside history segment 0
``s_res_*``      west    across the middle half of the lane rows
``tap_i``,       east    the codes of taps l, l + 4, l + 8 and l + 12 beside lane row l
``tap_q``
APB, ``presetn`` south   west of the middle
``clk``,         south   at the middle
``pclk``
``rst_n``, scan  south   east of the middle
================ ======= =====================================================================

The table gives the ASAP7 order. IHP keeps the same edges, with the
resets, ``scan_en`` and both clocks together at the south middle and each
chain's scan ports at the corners of its stripe. Signal pins are on M4 and M5
(ASAP7) and Metal2 and Metal3 (IHP). The input
registers sit at their west pins and the tap-code registers at their east
pins, because the residual has 500 ps of its 1 ns budget before its register
and the codes 550 ps after theirs (ASAP7). The root clock gates sit at the
centroid of the cells they drive, with their enable flops beside them.

Power grid
----------

ASAP7 has rails on M1 and M2, straps on M5, M6 and M7, and a mesh on M8 and
M9 with the block's power pins on M9. The parent's bumps are 16 um pads, each
rail's 50 um apart, VSS offset from VDD by half a pitch in both directions.
The M9 straps of each net are 6.25 um apart (an eighth of the bump pitch), so
every pad covers two or three straps of its own net, and static drop is
judged with feed points along the straps under each pad. M8 and M9 are 2.0
and 2.1 um wide. M8 and M9 get their resistance in the flow (8.4 and 8.9
mohm a square) so that the flow's own drop analysis runs.

IHP has Metal1 rails, a ring and straps on TopMetal1 and TopMetal2 every
75.6 um, with the power pins on TopMetal2 and the feed points at the strap
ends on the block edge.

The limits are 2% of the supply on ASAP7 and 3% on IHP, for the block's own
grid from the feed points down. The block's share of a chip-level budget is
for integration to set.

Clocks
------

``clk`` and ``pclk`` enter at the south middle. The history gate and the four
lane gates are root gates, each placed at the centroid of its subtree, so a
closed gate stops the whole subtree above it. Leaf gates drive the gradient
bank, the tap codes, the configuration sets and the APB registers. A root
gate sees the clock about one insertion delay before its leaves, so its
enable comes straight from a flop beside it, computed a cycle ahead.

Budgets
-------

On ASAP7 at SS a stage has about 760 ps for logic and wire, after 30 ps of
uncertainty, 5% derate, about 110 ps of clock to output and 40 ps of setup.
On IHP at the slow corner it has about 4.8 ns. The port budgets leave the
input registers 600 ps (reference) and 500 ps (residual) and the tap-code
registers 550 ps on ASAP7, and 3.6, 3.0 and 3.3 ns on IHP. APB has half the
pclk period on each side.

Every crossing between clk and pclk is bounded at 1.0 ns (ASAP7) and 6.0 ns
(IHP) by ``set_max_delay -ignore_clock_latency`` with ``set_false_path
-hold``. The bound holds the settling time of a synchroniser's first stage
and the skew across a qualified bus well under the two destination edges
that the synchroniser takes.
