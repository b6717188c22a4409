.. ============================================================================
.. release_1_0.rst    release 1.0 of agg_slice
.. ============================================================================

=======================
agg_slice release 1.0
=======================

1. Release
==========

Release 1.0 is made from commit 835a6ca. In a fresh checkout with an empty
build folder, ``make signoff`` built the block from synthesis to the routed
GDS and ran the whole sign-off run and the project's own checks (run full_3;
the run went on from the repair stage on the routed database once that
stage's hold margin was set, in a copy of the same build folder). Then
``signoff run signoff/agg_slice.toml --release`` ran on the same database.

2. Verdict
==========

The release run applied the release bars, with nothing open, and ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS agg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release and lists no check as not run. The
record check compared the release run's figures with runs/signoff.csv, which
the ``make signoff`` run had written, and all 17 lie within their bounds.
The checks that do not apply are the frozen and rebuilt views (none is
listed), antennas (the kit has no antenna rules), levels (the block has no
hardened partition) and planted faults (none is listed).

3. Own checks
=============

The project's own checks ran on the final database in ``make signoff``.

========================  ===================================================
Check                     Result
========================  ===================================================
Clock report              PASS: insertion 291.9 ps at SS, 186.3 ps at FF
                          (cap 350), register skew 50.1 and 38.0 ps, macro
                          lead 60.9 ps at FF, worst clock pin slew 38.9 ps at
                          FF
Four-state simulation     PASS: no control output unknown after reset
SLVT share                PASS: 5,658 of 39,038 cells, 14.5% (limit 35%)
Scan flush                PASS: 8 chains of 982 to 983 flops
Track share               PASS: M6 10.8% (limit 15%), M7 21.8% (limit 25%)
Top layer of the GDS      PASS: 601 shapes on M7, none above
Hand-off views            PASS: LEF, netlist, SPEF and Liberty for SS, TT
                          and FF, SDC of both modes and GDS read back; the
                          ports of the LEF, netlist and models agree
========================  ===================================================

4. Main figures
===============

The table gives the main figures of the release, from sign-off's record
(runs/signoff.csv) and the run record full_3.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
Setup at SS, TT, FF (func)          +21.5, +145.1, +200.9 ps
Hold at FF, TT, SS (worst mode)     +3.1, +12.3, +18.0 ps
Clock slew at TT, worst pin         39.2 ps (limit 60)
Clock insertion, SS and FF          291.9 and 186.3 ps (limit 350)
placed_cells, cell area             39,038, 6,229.1 um2
Die, core                           37,294 um2 (goal 37,300), 35,622 um2
Static IR drop VDD, VSS             2.30%, 1.73% (limit 3%, estimates)
Power (workload, TT)                41.7 mW (estimate)
Routing, DRC, LVS                   0, 0 judged markers, clean
Bench, coverage, mutants            12 runs and 24 netlist runs pass, 100%
                                    lines and branches, 30 of 30 and 18 of 20
Throughput, latency                 2.000 cycles per packet, 5 cycles
==================================  ==========================================

5. Not checked or open
======================

Nothing is pending in signoff/pending. The following were not checked, or
stand as known weaknesses:

- Control mutants 90 and 98 of the ring handshake survive (18 of 20, against
  a bar of 14). They change only what the interface specification leaves
  free inside the supported core clock range (section 7.5).
- The DRC deck ran on 79 of the die's 391 windows.
- The macro timing, the macro power and the IR drop are estimates, because
  the FakeRAM views are typical only. LVS traced the GDS's metal to the cells'
  pins, because the kit has no LVS deck, and took the macros as their LEF
  pins.
- The clock report reads SS and FF only; TT figures come from sign-off.
- The hold margin at FF is +3.1 ps.
- The release run was made in a copy of the closing run's build folder, from
  which ``make`` went on from the repair stage on the routed database, the
  stage whose script changed after the first sign-off run.
