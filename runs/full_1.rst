.. ============================================================================
.. full_1.rst    first full run from floorplan to GDS and sign-off
.. ============================================================================

=============================================
Run full_1: first full pass, GDS and sign-off
=============================================

1. Run
======

After route_1, the floorplan, placement, clock tree, global route and detailed
route were made again with the state macro on the M4 tracks, with 8 threads,
followed by the routed repair stage, the final report, the GDS and
``make signoff``, which runs ``signoff run signoff/agg_slice.toml`` (every
check, both modes, SS, TT and FF) and the project's own checks. The flow
scripts are those of the commit that adds this record.

.. image:: full_1.png

The picture shows the routed block: the accumulator macros along the south
edge in four facing pairs with the read-modify-write logic in the channels,
and the state macro in the north-west.

2. Stages
=========

The table gives the figures of each stage at SS, in the flow's own reading
(scan inputs free, which times the scan enable pins at the core period),
except where the functional mode is named.

============  ========  ========  ===========  ========  ======  ======  ===============
Stage         WNS ps    TNS ps    Hold ps      Overflow  DRC     Cells   Area
                                  (SS, FF)                               (cells, um2)
============  ========  ========  ===========  ========  ======  ======  ===============
Placement     -14.6     -39.7     \-           \-        \-      34,207  5,481
Clock tree    +1.4      0.0       +23.1, +9.3  \-        \-      41,709  \-
Global route  -20.2     -774.0    +20.8, +9.6  0         \-      42,670  \-
Detailed      -3.5      -7.3      +19.4, +2.8  \-        0       42,670  6,455
route (func)
Final (func)  -3.5      -7.3      +19.4, +2.8  \-        0       42,670  6,455
============  ========  ========  ===========  ========  ======  ======  ===============

The die is 227.56 x 163.89 um (37,294 um2) and the core 223.24 x 159.57 um
(35,622 um2). Detailed routing took 41 minutes and eight iterations (17,646,
3,277, 2,668, 154, 12, 6, 6 and 0 markers), for 418,069 um of wire and
446,345 vias. The clock tree stage added 5,639 hold buffers, 3,677 of them
last before a scan input.

3. Repair on the routed database
================================

The routed database, extracted in a session of its own, missed setup by
3.5 ps at SS on three add-cycle endpoints of ``u_acc[1]`` and had 39 scan
enable pins over the 0.32 ns slew limit. The repair stage found the same
figures as sign-off. It buffered 15 nets, swapped one cell's threshold
voltage and sent 27 nets back to the router, which stopped::

    [ERROR DRT-1231] Pin u_rmw.u_acc\[1\].ram_q\[62\]$_DFF_P_/SE does not have access point

The same pin stopped it with the threshold swap alone. Three ways of
routing again were tried, and none finished clean:

- every signal wire removed and routed again from the guides: 515 markers
  after 64 iterations, unchanged from the seventh on (317 metal spacing, 117
  shorts, many on the new buffers' nets and the M1 and M2 rails);
- the wires of the 144 nets around the pin removed, with the buffers: the
  same 515 markers;
- the wires of the 144 nets around the pin removed, with the threshold swap
  alone and no buffers (a scratch variant of the stage): 323 markers left
  after 64 iterations.

Repair on the routed database is therefore off (``ECO_REPAIR = 0``). The
stage reports the violations and passes the routed database on, so that the
GDS and the sign-off run were made from the database that routing left.

4. Sign-off
===========

``signoff run`` took 25 minutes and ended::

    SIGNOFF FAIL agg_slice (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions; open: slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Every check in the failed list passed its items and failed only because its
pending row, written before routing, had nothing left under it. Those rows
are removed. A second whole run with ``--record`` gave the same figures and
wrote runs/signoff.csv, which the record check compares with later runs. The
misses are these::

    fail setup/func/SS: -0.003523 ns (at least 0), u_rmw.u_acc[1].select_ram$_DFF_P_/QN to u_rmw.u_acc[1].row_stage[0].row[46]$_DFF_P_/D; 3 of 16936 endpoints miss
    fail slew/func/SS: 39 pins over; worst u_result.out_data[503]$_SDFF_PP0_/SE 0.3546 ns (at most 0.32)
    fail slew/func/TT: 65.573 ps (at most 60), u_result.out_last$_SDFF_PP0_/CLK; 1 of 7868 pins over
    error run: runs/signoff.csv has no row for agg_slice: run once with --record, and commit it

The table gives the main figures of the run.

==================================  ==========================================
Figure                              full_1
==================================  ==========================================
Setup, worst at SS, TT, FF (func)   -3.5, +169.2, +224.7 ps
Hold, worst at SS, TT, FF           +21.2, +12.0, +2.9 ps
Routing rules, opens, shorts        0, 0, 0
DRC (kit deck)                      0 judged markers; 43,790 markers in 15
                                    rules that stock blocks also break
LVS                                 0 shorts, 0 of 43,864 nets open
Power (workload, TT)                41.7 mW, of it 27.1 mW in the macros
Macro power                         3.01 mW each accumulator macro,
                                    2.99 mW the state macro
Static IR drop                      VDD 2.34% (16.4 mV), VSS 1.72% (12.1 mV)
placed_cells, cell area             42,670, 6,455 um2
Gate-level runs                     24 of 24, synthesized and final netlists
==================================  ==========================================

The macro power comes from the FakeRAM Liberty at the workload's activity,
so no macro power is added. Every macro figure is an estimate, because the
views are typical only. The DRC deck ran on 79 of the die's 391 windows.

5. Own checks
=============

``make signoff`` then ran the project's own checks on the final database.

========================  ===================================================
Check                     Result
========================  ===================================================
Clock report              PASS: insertion 293.5 ps at SS and 193.7 ps at FF
                          with the nine macro pins (cap 350), skew 84.4 and
                          67.4 ps, macro lead 55.2 ps at FF
Four-state simulation     PASS: no control output unknown after reset
SLVT share                PASS: 5,522 of 42,670 cells, 12.9% (limit 35%)
Scan flush                see the run table
Track share               see the run table
Top layer of the GDS      PASS: 573 shapes on M7, none above
========================  ===================================================

6. Open
=======

The setup miss, the scan-enable slew and the one clock pin's slew stand in
signoff/pending. The next run puts margin on slew and setup into the repair
before routing, so that the routed database needs no repair, and the repair
stage gets a routing method that finishes clean.
