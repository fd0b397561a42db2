Spare cells (release 1.3)
=========================

Release 1.3 adds clusters of spare cells with tied inputs to both layouts of
release 1.2, so that a later mask revision can take a small logic change in
the metal layers alone. The change is an ECO on each level's release 1.2
database (``build/LEVEL/code_range/results``), made by ``make spares-eco``
with ``eco/spares/eco.tcl`` and the kit's settings in ``eco/spares/asap7.tcl``
and ``eco/spares/sg13g2.tcl``. The function, ports, constraints and limits
are those of release 1.2. The cells, their ties and names are described in
``doc/integration.rst`` (Spare cells).

Method
------

The script loads the release 1.2 database with the extracted parasitics of
both corners and marks as critical every net that a path with less than the
margin of setup slack passes through (20 ps on ASAP7, 0.2 ns on IHP), from
the worst slack through each pin. A window holds such a net when one of the
net's cells, or one of its wires on the layers that the tie nets route on
(M1 to M3, Metal1 to Metal3), lies inside it. Wires above those layers cross
a window without being disturbed by the tie nets below, so they do not count.

The fill is removed, and the free sites are mapped row by row from every
placed cell. The floorplan's bands are inclusive regions, which the detailed
placer keeps free of cells outside their group, so a gap never straddles a
band's edge and each spare joins the group of the band it lies in. Each
cluster is packed into the free gaps of its window, widest cells first and
nearest the window's centre first, because the flops need long gaps (16.8 um
for ``sg13g2_sdfrbpq_1``, 1.35 um for ``SDFHx1``). The targets are the grid
points and the centroids of the update unit, the register file (``u_apb``)
and the sequencer. Where a target's window holds a critical net or has no
room, the cluster takes the nearest clear window that has room, on a lattice
of 0.5 um (ASAP7) or 5 um (IHP). The clusters with the fewest long gaps in
reach choose first, and the sites that a cluster takes are closed to the
clusters after it.

Every start cell and net is then held (dont_touch, start cells locked), the
spares and ties are created at their packed sites, and the detailed placer
legalizes them. It moved no spare on either level. Each tie serves at most
eight inputs, ties and inputs both taken row by row. The tie nets are routed
by incremental global routing and the detailed router, the fill is put back,
antennas are checked on IHP, and the final report extracts the result in a
session of its own.

Trials on the way
-----------------

The first trials ran on the release 1.1 databases while release 1.2 was
being rebuilt:

- The IHP clusters used ``sg13g2_sdfrbp_1`` (18.24 um), which is not the flop
  that scan insertion leaves in the chains. The chains hold
  ``sg13g2_sdfrbpq_1`` (4,315 of them), 16.8 um wide, and the cluster now
  uses it.
- The detailed placer moved 51 spares by up to 179 um. The windows of
  neighbouring clusters overlapped (``u_apb`` and ``u_sequencer``, and two
  grid clusters in the lanes), and both packed the same free sites; and
  spares placed inside a band but outside its group were pushed out. The
  sites taken by a cluster are now closed to the next, and spares join the
  band's group.
- On IHP the centre of the die has few gaps of 16.8 um, and one grid cluster
  found no window within 180 um. The clusters with the fewest long gaps in
  reach now choose first.
- Tie nets named as their tie cells (``spare_c07_tielo_4``) made the
  extracted SPEF's internal nodes read as pins of the tie, with 1,000
  warnings (STA-1652) in the final report. The nets are now named
  ``spare_cNN_low_K`` and ``spare_cNN_high_K``.
- On ASAP7, 1,258 nets carry paths with under 20 ps of setup slack, most of
  them in the lanes. Counted with every wire on every layer over the whole
  8 x 8 um window, the grid point at (71.7, 29.4) um found no clear window
  within 36 um, and others moved up to 23.5 um. Only the cells and the M1 to
  M3 wires of a critical net now count, and only inside the cluster's own
  cells widened by a guard band (0.5 um, 5 um on IHP). Even so the lane
  clusters moved 11.5 to 16.5 um, which leaves start cells in the middle of
  the lanes up to 35.4 um from a cluster, over the 31 um bound. Within the
  search reach (6 um, 60 um on IHP) a cluster now takes the nearest clear
  window, and where there is none, the window whose cells hold the least
  critical nets (highest worst slack, then fewest nets), which is recorded.
- The first ASAP7 run stopped in the detailed router's third pass with
  ``[ERROR DRT-1231] Pin u_gradient/gradient_i\[138\]$_DFFE_PP_/D does not
  have access point``, on a start net that the ECO had not touched. The flop
  lies 1.5 um east of the cells of the cluster beside the update unit, in a
  row where the fill beside it had changed, and the router had ripped the
  net up with its neighbours. That net's wire is now destroyed before the incremental global
  routing (``sp_free_pins`` in ``eco/spares/asap7.tcl``), so it is routed
  from scratch.

IHP
---

The 23 clusters took these windows (``build/tap_adapt_sg13g2/spares/reports/spares.txt``;
coordinates in um, the critical nets counted in the target's 80 x 80 um
window). Where a window moved, the reason is that of the first window
refused. No cluster holds a critical net, since only 28 nets carry a path
with under 0.2 ns of setup slack. The long moves come from the flops, whose
16.8 um gaps are scarce in the lanes and selects at 73.6% utilization.

======= ============ ================= ======== ================= ====== ===================
Cluster Target       Target point      Critical Window centre     Moved  First refused for
======= ============ ================= ======== ================= ====== ===================
c00     grid 0,0     141.31, 121.43    5        141.31, 111.43    10.0   a critical net
c01     grid 1,0     383.62, 121.43    1        383.62, 116.43    5.0    a critical net
c02     grid 2,0     625.92, 121.43    0        605.92, 121.43    20.0   too few free sites
c03     grid 3,0     868.22, 121.43    0        888.22, 121.43    20.0   too few free sites
c04     grid 4,0     1110.53, 121.43   0        1115.53, 121.43   5.0    too few free sites
c05     grid 0,1     141.31, 318.94    1        81.31, 318.94     60.0   too few free sites
c06     grid 1,1     383.62, 318.94    1        383.62, 313.94    5.0    a critical net
c07     grid 2,1     625.92, 318.94    0        475.92, 318.94    150.0  too few free sites
c08     grid 3,1     868.22, 318.94    0        893.22, 333.94    40.0   too few free sites
c09     grid 4,1     1110.53, 318.94   0        1110.53, 318.94   0.0
c10     grid 0,2     141.31, 516.44    0        86.31, 516.44     55.0   too few free sites
c11     grid 1,2     383.62, 516.44    1        378.62, 521.44    10.0   a critical net
c12     grid 2,2     625.92, 516.44    0        630.92, 511.44    10.0   too few free sites
c13     grid 3,2     868.22, 516.44    0        868.22, 516.44    0.0
c14     grid 4,2     1110.53, 516.44   0        1125.53, 521.44   20.0   too few free sites
c15     grid 0,3     141.31, 713.95    0        101.31, 713.95    40.0   too few free sites
c16     grid 1,3     383.62, 713.95    0        383.62, 763.95    50.0   too few free sites
c17     grid 2,3     625.92, 713.95    0        625.92, 768.95    55.0   too few free sites
c18     grid 3,3     868.22, 713.95    0        868.22, 713.95    0.0
c19     grid 4,3     1110.53, 713.95   0        1110.53, 713.95   0.0
c20     u_update     1044.35, 475.03   2        1054.35, 470.03   15.0   too few free sites
c21     u_apb        650.47, 64.55     0        650.47, 64.55     0.0
c22     u_sequencer  627.11, 79.38     0        617.11, 79.38     10.0   too few free sites
======= ============ ================= ======== ================= ====== ===================

``make spares-eco LEVEL=tap_adapt_sg13g2 NUM_CORES=6`` added 782 cells (23
clusters of 22 gates, 2 ``sg13g2_sdfrbpq_1``, 1 ``sg13g2_slgcp_1``, 8
``sg13g2_tielo`` and 1 ``sg13g2_tiehi``), and the detailed placer moved none
of them. The detailed router took 15 min 39 s at 4 threads in the trial, and
``check_antennas`` found no violation, so no diode was added.

The bound on ``nets_rerouted`` is the figure of a first ``signoff run --only
frozen`` on the result, 487: the 207 new tie nets (23 clusters of 9 ties) and
280 start nets that the router ripped up and routed again beside them.

Extracted slack of every endpoint before and after (``make spares-timing``,
worst slack in ns; the largest loss is that of any single endpoint, most of
which have ample slack):

====== ====== ====== ========= ========== ======= ===========================================
Mode   Corner Check  Start     Result     Change  Largest loss at one endpoint
====== ====== ====== ========= ========== ======= ===========================================
func   slow   setup  0.1719    0.1716     -0.0003 67.5 ps (``gen_lane[1]`` sample register)
func   fast   setup  2.2839    2.2843     +0.0004 20.1 ps (the same register)
func   slow   hold   0.1895    0.1894     -0.0001 22.5 ps (``u_gradient/read_data[39]`` scan data)
func   fast   hold   0.0430    0.0429     -0.0001 8.3 ps (the same pin)
shift  slow   setup  4.7521    4.7521     +0.0000 67.4 ps
shift  fast   setup  5.5515    5.5515     +0.0000 20.1 ps
shift  slow   hold   0.1896    0.1895     -0.0001 22.5 ps
shift  fast   hold   0.0430    0.0429     -0.0001 8.3 ps
====== ====== ====== ========= ========== ======= ===========================================

``signoff run signoff/tap_adapt_sg13g2_spares.toml --record`` (in the
checkout of a5a3aa9, with ``-j 6``) gave::

    SIGNOFF PASS tap_adapt_sg13g2_spares: 29 passed; not applicable: macros, rebuilt, levels, faults, record

with setup +0.1728 ns and hold +0.0421 ns (release 1.2: +0.1731 ns and
+0.0421 ns), ``frozen`` 7 of 7 (``clock_tree``: the 69 spare flops and clock
gates allowed by ``except``), ``electrical`` 19 of 19 and goals 10 of 10
(cells_added 782, cells_moved, cells_removed and cells_resized 0,
nets_rerouted 487). The record check is not applicable on the run that
writes the configuration's first rows in ``runs/signoff.csv``. The spare ECO
was then rebuilt with the scripts as committed, and the database came out
the same file (SHA-256 0e4278dd...), so the record and the own checks below
judge one layout.

The own checks on that database (``make spares-checks``): reset 10 of 10;
scan 9 of 9, all eight chains shifting and ``flops outside the chains: 14
synchroniser and reset flops, 46 spare flops (spare_c*_flop_*)``; gated flops
4,132 of 4,413 (93.6%) with the 46 spare flops apart, idle ratio 8.8%; and
the distance check 11 of 11, the farthest start cell 261.5 um from a buffer
spare (bound 300 um). Workload power is 49.57, 59.93 and 73.90 mW at the
slow, typical and fast corners (``make power-corners`` figures in
``build/power/tap_adapt_sg13g2_spares.txt``). ``make spares-signoff-level
LEVEL=tap_adapt_sg13g2`` exited 0.

Both new checks were seen to fail on a bad input. The scan check on the same
database without the spare flops named gave ``FAIL flops outside the chains:
46 unscanned, such as spare_c22_flop_1 (sg13g2_sdfrbpq_1)``, and the distance
check on ``tests/cases/spare_distance_bad.txt`` fails a kind with no spare
and one too far away (CI runs it).

.. image:: tap_adapt_sg13g2_spares.png

IHP after the spare ECO, the 782 spares highlighted (``make spares-picture
LEVEL=tap_adapt_sg13g2``).

``signoff run signoff/tap_adapt_sg13g2_spares.toml --release`` then gave
``SIGNOFF PASS tap_adapt_sg13g2_spares: 30 passed``, the record check
included.

ASAP7
-----

The 19 clusters took these windows (coordinates in um; critical nets counted
in the target's 8 x 8 um window). On ASAP7 1,287 nets carry a path with
under 20 ps of setup slack, and in the lanes no window within the 6 um reach
is clear of them, so six clusters took the least critical window in reach.
Their cells lie beside nets whose worst paths have 15.6 to 18.7 ps, and none
beside the start's worst paths (+7.0 ps).

======= ============ ============== ======== ============== ===== ================ =====================
Cluster Target       Target point   Critical Window centre  Moved First refused    Held (worst slack)
======= ============ ============== ======== ============== ===== ================ =====================
c00     grid 0,0     15.98, 11.24   0        15.98, 11.24   0.0
c01     grid 1,0     43.83, 11.24   22       43.83, 7.24    4.0   critical nets
c02     grid 2,0     71.68, 11.24   12       70.68, 8.24    4.0   critical nets    2 nets (18.7 ps)
c03     grid 3,0     99.53, 11.24   3        99.53, 11.74   0.5   a critical net
c04     grid 0,1     15.98, 29.40   0        15.98, 29.40   0.0
c05     grid 1,1     43.83, 29.40   61       38.83, 29.90   5.5   critical nets    10 nets (15.6 ps)
c06     grid 2,1     71.68, 29.40   47       77.18, 29.40   5.5   critical nets    9 nets (16.1 ps)
c07     grid 3,1     99.53, 29.40   0        99.53, 29.40   0.0
c08     grid 0,2     15.98, 47.55   0        15.98, 47.55   0.0
c09     grid 1,2     43.83, 47.55   48       47.33, 45.05   6.0   critical nets    8 nets (17.0 ps)
c10     grid 2,2     71.68, 47.55   59       68.18, 49.55   5.5   critical nets    13 nets (15.9 ps)
c11     grid 3,2     99.53, 47.55   0        99.53, 47.55   0.0
c12     grid 0,3     15.98, 65.71   0        15.98, 65.71   0.0
c13     grid 1,3     43.83, 65.71   74       45.33, 69.71   5.5   critical nets    20 nets (15.9 ps)
c14     grid 2,3     71.68, 65.71   14       71.18, 69.21   4.0   critical nets
c15     grid 3,3     99.53, 65.71   0        99.53, 65.71   0.0
c16     u_update     97.25, 40.93   0        97.25, 40.93   0.0
c17     u_apb        45.80, 5.42    3        45.80, 5.42    0.0
c18     u_sequencer  93.14, 5.32    1        93.14, 5.32    0.0
======= ============ ============== ======== ============== ===== ================ =====================

``make spares-eco LEVEL=tap_adapt_asap7 NUM_CORES=8`` added 627 cells (19
clusters of 22 gates, 2 ``SDFHx1``, 1 ``ICGx1`` and 8 ``TIELOx1``, all RVT),
and the detailed placer moved none. With the net of
``u_gradient/gradient_i[138]`` (``sum_i[10]``) routed from scratch, the
detailed router finished in its third pass. The ECO stage took 1 h 16 min,
beside other runs.

The bound on ``nets_rerouted`` is the figure of a first ``signoff run --only
frozen`` on the result, 359: the 152 new tie nets (19 clusters of 8 ties),
``sum_i[10]`` and 206 start nets that the router routed again beside them.

Extracted slack before and after (``make spares-timing``, in ps, the kit's
unit):

====== ====== ====== ========= ========== ======= ====================================
Mode   Corner Check  Start     Result     Change  Largest loss at one endpoint
====== ====== ====== ========= ========== ======= ====================================
func   slow   setup  7.0086    6.8011     -0.2075 3.8 ps (``u_apb/response_data[24]``)
func   fast   setup  314.7159  314.6048   -0.1111 1.6 ps
func   slow   hold   13.7527   13.6932    -0.0595 2.9 ps
func   fast   hold   2.7812    2.5235     -0.2577 1.9 ps (a lane product register)
shift  slow   setup  858.1494  858.1725   +0.0231 1.4 ps
shift  fast   setup  930.6738  930.6852   +0.0114 1.0 ps
shift  slow   hold   25.3141   25.2969    -0.0172 1.4 ps
shift  fast   hold   -1.4213   -1.4187    +0.0026 0.9 ps (``u_config`` clock gate enable)
====== ====== ====== ========= ========== ======= ====================================

The script times with the flow's one extracted SPEF at both corners, and in
shift mode at the fast corner it reads -1.4 ps of hold on the start as well
as on the result. Sign-off, which extracts each corner itself, passed hold in
every mode and corner on both databases, so the figure is the script's
method and not the layout's. It is left as found.

``signoff run signoff/tap_adapt_asap7_spares.toml --record`` (in the checkout
of 5d7be4a, ``-j 8``) gave::

    SIGNOFF PASS tap_adapt_asap7_spares: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

with setup +0.0068 ns and hold +0.0025 ns, against +0.0070 ns and +0.0028
ns for release 1.2. ``frozen`` passed 7 of 7 (``clock_tree``: the 57 spare
flops and clock gates allowed by ``except``) and goals 10 of 10 (cells_added
627, cells_moved, cells_removed and cells_resized 0, nets_rerouted 359). The
worst setup path lost 0.2 ps and the worst hold path 0.3 ps of their
release 1.2 margin. Both stay positive at sign-off, but the plan asks that no
start path lose its margin, and no cluster has yet been moved to mend it.
That is an open item.

``signoff run signoff/tap_adapt_asap7_spares.toml --release`` at 39e807d gave
``SIGNOFF PASS tap_adapt_asap7_spares: 29 passed``, the record check
included.

The own checks on that database (``make spares-checks``): reset 10 of 10;
scan 9 of 9 with ``flops outside the chains: 14 synchroniser and reset
flops, 38 spare flops (spare_c*_flop_*)``; gated flops 4,132 of 4,413
(93.6%) with the 38 spare flops apart, idle ratio 5.9%; Vt mix 85.6% RVT and
0.8% SLVT, the 627 spares among the cells counted; and the distance check 11
of 11, the farthest start cell 27.9 um from a clock-gate spare (bound 31 um).
Workload power is 11.51, 14.19 and 18.85 mW at the slow, typical and fast
corners, and ``make spares-signoff-level LEVEL=tap_adapt_asap7`` exited 0.

.. image:: tap_adapt_asap7_spares.png

ASAP7 after the spare ECO, the 627 spares highlighted (``make spares-picture
LEVEL=tap_adapt_asap7``).

Open
----

- On ASAP7 six clusters sit beside nets with paths of 15.6 to 18.7 ps of
  setup slack, since no window in reach was clear, and the worst setup and
  hold paths lost 0.2 ps and 0.3 ps. Moving the clusters that disturbed them
  has not been tried.
- The six-configuration ``make signoff`` from a clean checkout has not been
  run, nor ``make views`` of release 1.3.
