First clock tree and route
==========================

Both levels were taken past placement with the clock-tree, route and final
scripts of commit a64e5a9, on the RTL of commit d3a951f (before the tap-code
gates of 27891ec). These runs were made in a build folder of their own and
are not yet repeated on the current RTL, so no sign-off run rests on them.

ASAP7
-----

The tree was built with BUFx12 buffers and M5 clock wires. After the tree the
flow's report read::

    slow  setup WNS    29.4 TNS       0.0   hold WNS    10.1 TNS       0.0
    fast  setup WNS   313.0 TNS       0.0   hold WNS    10.0 TNS       0.0
    clk   4125 flops   slow insertion 318.5 to 369.5 ps, skew 51.0 ps
    pclk   288 flops   slow insertion 145.3 to 165.5 ps, skew 20.2 ps

Every root-gate enable kept more than 500 ps of setup slack. The first
detailed route stopped on 29 ASAP7 pins with no access path (DRT-0255),
because ``place_pin`` had left them off the routing tracks. Each pin now moves
to the nearest track of its layer just inside the die, as on IHP. Global route
then had no overflow on any layer or band (setup WNS +5.5 ps), and detailed
route ended with no violation.

After routing, extraction and the Vt recovery of ``flow/asap7/final_vt.tcl``::

    slow  setup WNS   -15.1 TNS     -91.0   hold WNS    10.1 TNS       0.0
    fast  setup WNS   279.1 TNS       0.0   hold WNS     2.2 TNS       0.0
    slew, capacitance and fanout violations: 53 0 0
    VDD worst static drop 7.19 mV, 1.14% of 0.63 V
    cells 36568, cell area 4989.1 um2, utilization 61.4%
    R 31149 cells 85.2%   L 5082 cells 13.9%   SL 337 cells 0.9%

Before the recovery the slow-corner WNS was -23.3 ps with 30.1% SLVT. The
setup miss and the 53 slew violations are left for an ECO stage on the routed
database. No GDS was written in this run.

IHP SG13G2
----------

Global route had no overflow, with Metal2 at 63% and Metal3 at 59% of their
derated resources. Repair at global route first strung up to 26 rebuffer
cells on one side path and crashed when it removed them (signal 11 in
``GlobalRouter::removeNet``), so ``flow/sg13g2/route_setup.tcl`` leaves
rebuffering out of that repair. The flow's report with global-route
parasitics then read::

    slow  setup WNS  -0.318 TNS    -6.588   hold WNS   0.173 TNS     0.000
    fast  setup WNS   2.161 TNS     0.000   hold WNS   0.044 TNS     0.000
    cells 46652, cell area 695278.1 um2, utilization 72.6%

Detailed routing ended with no violation after 44 minutes, but the stock
antenna repair that follows it found 9 violations and stopped::

    [INFO GRT-0012] Found 9 antenna violations.
    [ERROR DPL-0036] Detailed placement failed.

The fill placed before routing left no site for the diodes.
``flow/sg13g2/route_antennas.tcl`` now takes the fill out for each repair
round and puts it back before the nets are routed again. That stage has not
yet completed.

==================================== ================ ================
Figure                               ASAP7            IHP SG13G2
==================================== ================ ================
Setup WNS after the tree (ns)        +0.029           --
Setup WNS at global route (ns)       +0.006           -0.318
Setup WNS routed, extracted (ns)     -0.015           not reached
Hold WNS, fast corner (ns)           +0.002           +0.044 (global route)
Global-route overflow                0                0
Detailed-route violations            0                0 (before antennas)
Cells                                36,568           46,652
==================================== ================ ================
