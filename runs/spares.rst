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
  them in the lanes. Counted with every wire on every layer, the window of
  the grid point at (71.7, 29.4) um found no clear window within 36 um, and
  others moved up to 23.5 um. Only the cells and the M1 to M3 wires of a
  critical net now count.
