.. ============================================================================
.. spare12.rst    spare-cell ECO runs of release 1.2
.. ============================================================================

===========================================
Runs spare12_1 to spare12_10: spare cells
===========================================

1. Runs
=======

Each run started from release 1.1's final database as the release run of 1.1
built it, placed 40 clusters of 15 cells with ``eco/spare_cells.tcl`` and
routed the 80 tie nets with ``eco/spare_route.tcl``, with 4 threads on a
machine shared with other runs. The runs differ only in how the spares choose
their sites. The router had every start net held as a special net in all of
them, so a marker that it could not clear could not be solved by moving a
start wire, and a run counts as good only with 0 markers. Placement took 20 s
to 2.5 min and routing 6 to 8 min, stubborn iterations aside.

2. spare12_1: spares under start wires
======================================

The first run put each cell at the nearest free site to its cluster's target,
with sites under fill and decap taken as free. The router's markers fell
through the guided iterations and then stalled::

    [INFO DRT-0199]   Number of violations = 306.
    [INFO DRT-0199]   Number of violations = 73.
    Viol/Layer          M2     M3     M4
    Short               31      2      0
    eolKeepOut          11      0      0

The first stubborn iteration still had 61 markers after 16 minutes and had
grown to 24 GB, so the run was stopped. The cells had been placed in the gaps
between logic cells, where the start's M2 wires run over the fill: 19 spares
had no M2 track clear of start wires over their width and 38 had one, so
their pins had no access that did not cross a held wire.

Fix: a spare takes a site only where at least three of the row's six M2
tracks are clear of start wires over its width, with 0.1 um to spare.

3. spare12_2 and spare12_3: compact clusters
============================================

With clear tracks, spare12_2 ended the guided iterations with 37 markers. The
clusters were spread over 7 to 26 rows, because the nearest clear sites lay in
narrow gaps between logic cells, and long tie nets wove through the logic.
Most markers lay on 6 of the 40 clusters.

spare12_3 moved each cluster to the nearest box of four rows by 5 um with at
least 1.6 times the cluster's width in free sites, and placed the tie cells
first at its middle. The clusters took 4 to 7 rows, and 12 markers were left
after the guided iterations. A variant that asked for five clear tracks
spread clusters over up to 25 um of row and was not routed.

4. spare12_4 and spare12_5: pin shapes and tie hubs
===================================================

spare12_4 counted only free sites with four clear tracks when it chose the
box. The router reached 2 markers in its third iteration, then moved between
2 and 8 for six stubborn iterations without ending, and the run was stopped.
The last report showed two shorts, among them::

    violation type: Short
        srcs: net:scan_en_tree_0_430_net net:spare_32_tie_low
        bbox = (122.6430, 105.2460) - (122.7110, 105.2640) on Layer M2

The spare flop's SE pin has an M2 shape across most of the cell, and a start
scan-enable wire ran on that track. A count of clear tracks does not see
which tracks a cell's own M2 shapes need.

spare12_5 kept every M2 shape of a spare clear of start wires and asked for
two clear tracks over each tied pin. One short was left for ten iterations,
at the output of a tie-low cell whose M1 pin covered a blocked track next to
a held via.

Fix: a tie cell, the hub of its net, needs all six tracks clear to 0.3 um
beyond its sides.

5. spare12_6 and spare12_7: clean
=================================

spare12_6 routed the tie nets to 0 markers in four iterations::

    [INFO DRT-0199]   Number of violations = 145.
    [INFO DRT-0199]   Number of violations = 36.
    [INFO DRT-0199]   Number of violations = 17.
    [INFO DRT-0199]   Number of violations = 0.
    spare_route: written .../6_1_fill.odb, 80 nets spliced

The final DEF differs from release 1.1's in the 80 new nets alone::

    rerouted_nets: 80 new, 0 removed, 0 rerouted by the patch, 0 neighbours rerouted, of 40370 start nets

A sign-off run of its logic, timing and layout groups passed placement,
structure, equivalence, the grid, crossings, macros, the RTL comparison,
frozen (9 of 9 items), parasitics, electrical and slack (36 of 36) before it
was stopped to leave the machine to the release run, which runs every check.

spare12_6 gave the side of the bitmap macro two clusters, because a region
lifted to its one cluster still took a remainder. spare12_7 corrects the
share, so that channel 1 gets its third cluster, and routed to 0 markers in
the same four iterations (142, 41, 17, 0).

6. spare12_8 to spare12_10: a corner the router does not judge
==============================================================

spare12_8 is the first release run of 1.2, from the scripts of spare12_7
with 8 threads. The router again ended at 0 markers, the DEF comparison found
no start net changed, and sign-off passed 27 checks, the frozen table and
every goal among them (cells_added 600, cells_moved 0, nets_rerouted 80).
It failed routing and DRC on one spot::

    fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt:
        _06357_ and spare_12_tie_high_net at 203.499 82.410 um
    fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (203.50, 82.41)

A tie wire's M3 corner stood 16 nm from the M3 enclosure of a via of the
start net ``_06357_``. The router's own check (``drt::check_drc``) finds the
marker in the placed database, but not in the scratch session, where the
start net is a special net: the router does not judge corner spacing against
special nets. The final report had also renamed the tie nets, which shared
their tie cell's name, to ``spare_NN_tie_high_net``.

Fix: the route stage splices each routing into a copy of the placed database
and runs the router's check around every cluster there
(``eco/spare_check.tcl``). A marker on a tie net becomes a blockage on its
layer. spare12_9 added the blockage in the same session and routed again, and
the router gave the same wire, so the blockage was not read between its
runs. spare12_10 starts a new session that reads the blockages before it
routes, as make now does for up to four rounds, and its second round was
clean in the placed database. Tie nets are now named ``spare_NN_high`` and
``spare_NN_low``.

7. Figures
==========

The table gives each run's placement and the router's markers.

==========  ====================================  ===================  ======================
Run         Placement rule                        Markers              Result
==========  ====================================  ===================  ======================
spare12_1   nearest free site                     306, ..., 73, 61     stopped at 24 GB
spare12_2   3 clear M2 tracks over the cell       256, ..., 37         clusters over 26 rows
spare12_3   compact box, tie cells first          194, ..., 12         4 to 7 rows
spare12_4   box of usable sites, 4 tracks         74, 29, 16, 2, 2-8   stopped, not ending
spare12_5   own M2 shapes clear, 2 tracks a pin   130, 58, 27, 1, 1    one short at a tie hub
spare12_6   tie hubs fully clear                  145, 36, 17, 0       clean, 0 start nets
spare12_7   region shares corrected               142, 41, 17, 0       clean in the scratch
spare12_8   release run of spare12_7's scripts    142, 41, 17, 0       1 corner spacing marker
spare12_9   marker blocked in the same session    142, 41, 17, 0       the same marker
spare12_10  marker blocked in a new session       144, 41, 17, 0       clean in the database
==========  ====================================  ===================  ======================

8. Not checked
==============

The development runs were not taken through the whole sign-off. spare12_2,
spare12_3 and spare12_4 ran with an iteration limit for their reports, so
their last figures are those of the guided iterations.
