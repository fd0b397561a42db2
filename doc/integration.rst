Integration notes
=================

The block is handed to two products: the FinFET full-duplex cellular and
Wi-Fi transceiver (tap_adapt_asap7) and the SiGe full-duplex front-end chip
(tap_adapt_sg13g2). Both come from the same RTL, with 4 correlator lanes.

Views
-----

``make views LEVEL=...`` writes the hand-off views of a level into
``build/LEVEL/views`` from the routed database of its final stage.

========================= ============================================================
File                      Content
========================= ============================================================
``tap_adapt.gds``         the routed layout with fill, as the final stage wrote it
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
hides hold misses at the parent. All three models use the one nominal SPEF.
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

Connections
-----------

=================== ===================================================================
Item                Requirement on the parent
=================== ===================================================================
``clk``             1.000 ns (ASAP7), 6.024 ns (IHP); driven from the south middle
``pclk``            5.000 ns, 20.0 ns; asynchronous to ``clk``
``rst_n``,          asynchronous, active low; each is synchronised inside; the clock of
``presetn``         the domain must run during its reset
reference stream    from the TX datapath, adjacent on the west; 400 ps / 2.4 ns of input
                    delay from the mean clock arrival at the block's registers
residual stream     from the ADC back end across the die; 500 ps / 3.0 ns
tap codes           to the DAC latches on the east; 450 ps / 2.7 ns of output delay
APB                 half the pclk period on each side
``scan_en``         1 in shift mode, opens every clock gate; 0 in functional mode
``scan_in[7:0]``,   chains 0 to 6 on ``clk``, chain 7 on ``pclk``; ASAP7 scan flops have
``scan_out[7:0]``   only an inverting output, so the polarity at ``scan_out`` depends on
                    the chain's length
power               ASAP7: VDD and VSS pins on M9, straps under the parent's bumps (16 um
                    pads, 50 um pitch per rail); IHP: pins on TopMetal2, fed at the
                    block edge
=================== ===================================================================

Port drivers and loads in the block's constraints are BUFx4_ASAP7_75t_R and
10 fF on ASAP7, sg13g2_buf_4 and 20 fF on IHP.

Static drop
-----------

The block's limit is 2% of the supply on ASAP7 and 3% on IHP, measured from
its own power pins or bump feed points down. The drops of the levels add, so
the chip's grid above the block must keep its own share below the chip's
total budget less the block's.

Software
--------

After a compute reset, software writes the configuration, commits it, checks
``STATUS.CONFIG_VALID`` and clears ``CTRL.FREEZE`` (``doc/interface.rst``).
The converged radio normally sits with ``FREEZE`` set and both streams
running, which is the idle state whose power the requirements limit.
