.. ============================================================================
.. full_3.rst    closing run from an empty build folder to sign-off
.. ============================================================================

================================================
Run full_3: closing run, from empty to sign-off
================================================

1. Run
======

The run was made in a fresh checkout with an empty build folder and 8
threads. Synthesis, floorplan and placement are those of full_2 (the same
files, so the stages were reused by content); the clock tree and every later
stage ran again with the far clock pin's buffer halfway along its wire
(commit 57d9fd2). ``make signoff SIGNOFF_FLAGS=--record`` then ran the whole
sign-off run and the project's own checks. Sign-off missed one hold path by
0.1 ps, so the repair stage on the routed database was given a hold margin
(commit 835a6ca), and the run went on from that stage: repair, final report,
GDS and ``make signoff SIGNOFF_FLAGS=--record`` again.

.. image:: full_3.png

The picture shows the routed block: the accumulator macros along the south
edge in four facing pairs with the read-modify-write logic in the channels,
and the state macro in the north-west.

2. Stages
=========

The table gives each stage at SS in the flow's own reading (scan inputs
free), and in the functional mode where named.

=================  =======  ========  ============  ========  =====  ======  ========
Stage              WNS ps   TNS ps    Hold ps       Overflow  DRC    Cells   Area um2
                                      (SS, FF)
=================  =======  ========  ============  ========  =====  ======  ========
Placement          -16.1    -35.7     \-            \-        \-     34,678  \-
Clock tree         +4.9     0.0       +23.2, +10.0  \-        \-     38,746  \-
Global route       -24.8    -279.2    +26.9, +10.0  0         \-     39,034  \-
Detailed route     +21.7    0.0       +15.3, +2.5   \-        0      39,034  6,228.7
(func)
Repair on the      +21.5    0.0       +19.6, +5.5   \-        0      39,038  6,229.1
routed database
(func)
=================  =======  ========  ============  ========  =====  ======  ========

The tree stage's log gives the closing changes at work::

    [INFO FLW-0941] scan_en: 7911 pins in 528 leaf groups
    [INFO FLW-0964] u_result.out_last$_SDFF_PP0_, 127.8 um from its leaf buffer, driven by clkfar_0
    [INFO FLW-0967] pass 8: 58 gates, register mean 174.7 ps (fast), worst gate error 13.4 ps, 1 changed
    [INFO FLW-0968] scan chains reordered by clock leaf: 6088 leaf changes between neighbours before, 1049 after, 0 buffers removed
    [INFO FLW-0969] 2174 hold buffers, 426 of them last before a scan input

Detailed routing took 39 minutes and six iterations (17,000, 3,005, 2,581,
38, 17 and 0 markers), for 425,460 um of wire and 426,877 vias. Global routing
used 18.1% of the tracks, M6 6.7% and M7 2.7%, with no overflow.

3. First sign-off
=================

The first whole sign-off run on the routed database passed every check but
one hold path in the shift mode at FF::

    FAIL  slack        35 of 36 items passed, 177 s
            fail hold/shift/FF: -0.000135 ns (at least 0), in_data[271] to u_ingress.first_beat[271]$_DFF_P_/D; 1 of 16934 endpoints miss, by 0.000135 ns in all

The flow's own reading gave that path +2.5 ps at FF. The shift mode takes its
port budgets from a reference register of its own, whose clock arrives a few
picoseconds later than the functional mode's, and the functional mode's hold
was only +0.6 ps at FF on the same kind of path. The repair stage judged hold
against 0, so it kept the database. It now repairs hold whenever the worst
hold is under its margin of 5 ps; four endpoints were under it.

4. Repair on the routed database
================================

The stage started again from the same routed database and its own
extraction. It found hold under its margin and no slew, load or setup
violation::

    route_func timing fast  setup WNS    196.7 TNS        0.0 hold WNS      2.5 TNS        0.0
    [INFO FLW-0985] 0 slew and 0 load violations on the routed database
    [INFO RSZ-0032] Inserted 4 hold buffers.
    [INFO FLW-0981] 8 nets routed again after the repair
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.

The stage took 15 minutes. The final report then read +21.5 ps of setup at
SS and +5.5 ps of hold at FF in the flow's own reading, with 39,038 cells.

5. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` ran the whole sign-off run on the
repaired database, which ended::

    SIGNOFF PASS agg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check was not compared, because this run wrote runs/signoff.csv.
The table gives the main figures, against the first sign-off run of this
database before the repair and against full_1.

==================================  ================  ================  ================
Figure                              full_1            full_3, before    full_3
                                                      the repair
==================================  ================  ================  ================
Setup at SS, TT, FF (func, ps)      -3.5, +169.2,     +21.7, +145.3,    +21.5, +145.1,
                                    +224.7            +201.8            +200.9
Hold at FF, func and shift (ps)     +2.9              +0.6, -0.1        +3.4, +3.1
Hold at TT, SS (worst mode, ps)     +12.0, +21.2      +6.8, +14.6       +12.3, +18.0
Pins over slew or load limits       39                0                 0
Clock slew at TT, worst pin (ps)    65.6              39.2              39.2
Register skew at SS (ps)            84.4              50.1              50.1
placed_cells, cell area (um2)       42,670, 6,455     39,034, 6,228.7   39,038, 6,229.1
Hold buffers (after the tree and    6,420             2,310             2,314
at global route and repair)
Static IR drop VDD, VSS             2.34%, 1.72%      2.30%, 1.73%      2.30%, 1.73%
Power (workload, TT)                41.7 mW           41.7 mW           41.7 mW
DRC judged markers, LVS             0, clean          0, clean          0, clean
Wire, vias                          418,069 um,       425,460 um,       425,459 um,
                                    446,345           426,877           426,928
==================================  ================  ================  ================

The clock skew of the register clock pins at SS is the routed clock report's
(section 6). The setup figure at TT and FF in full_1 is sign-off's internal
one; the recorded figures of full_3 are sign-off's worst over every path
group. Every macro figure is an estimate, because the views are typical only.
The DRC deck ran on 79 of the die's 391 windows.

6. Own checks
=============

``make signoff`` then ran the project's own checks on the final database.

========================  ===================================================
Check                     Result
========================  ===================================================
Clock report              PASS: insertion 291.9 ps at SS and 186.3 ps at FF
                          with the nine macro pins (cap 350), register skew
                          50.1 and 38.0 ps, macro lead 60.9 ps at FF, worst
                          clock pin slew 65.6 ps at SS (a macro pin) and
                          38.9 ps at FF
Four-state simulation     PASS: no control output unknown after reset
SLVT share                PASS: 5,658 of 39,038 cells, 14.5% (limit 35%)
Scan flush                PASS: 8 chains of 982 to 983 flops, 8 passed,
                          0 failed
Track share               PASS: M6 10.8% (limit 15%), M7 21.8% (limit 25%)
Top layer of the GDS      PASS: 601 shapes on M7, none above
Hand-off views            PASS: LEF, netlist, SPEF and Liberty for SS, TT
                          and FF, SDC of both modes and GDS read back; the
                          ports of the LEF, netlist and models agree
========================  ===================================================

7. Open
=======

Nothing is pending. Control mutants 90 and 98 of the ring handshake still
survive (README), and the hold margin at FF is small (+3.1 ps). The CI
rehearsal on a fresh clone with an empty HOME passed in 22 minutes while this
run's sign-off ran beside it.
