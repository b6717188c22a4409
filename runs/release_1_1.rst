.. ============================================================================
.. release_1_1.rst    release 1.1 of agg_slice
.. ============================================================================

=======================
agg_slice release 1.1
=======================

1. Release
==========

Release 1.1 adds the register MALFORMED at address 0x09 (interface
specification, sections 8.1 and 13) by a functional ECO on release 1.0's
final database. It is made from commit 7abb4ad, in a fresh checkout
beside the locked limits, with these steps:

1. Release 1.0's flow ran from an empty build folder in a fresh checkout of
   commit 43639d2 to GDS and sign-off (run full_4). Its RTL, constraints,
   flow scripts and flow settings equal those of the release commit. The
   release commit adds the targets of 1.1 to the Makefile, lets the own
   checks take their input and output files as variables with the same
   defaults, and adds files of its own.
2. In the release checkout, on a copy of that build folder, ``make signoff``
   found every stage of release 1.0 current by content and ran release 1.0's
   sign-off and own checks again. This ran at commit 0837466, ahead of the
   fixes of section 7, which do not touch release 1.0's targets.
3. At commit 7abb4ad, with the ECO's folder emptied, ``make signoff-1.1
   SIGNOFF_FLAGS=--record`` ran the ECO flow from release
   1.0's final database to GDS, the sign-off run of ``agg_slice-1.1``, which
   wrote its record rows to runs/signoff.csv, and the own checks on the ECO
   database.
4. ``signoff run signoff/agg_slice_1_1.toml --release`` ran on the same
   database.

2. Verdicts
===========

The table gives each run's last line.

==============================================  ============================================================
Run                                             Verdict
==============================================  ============================================================
full_4, release 1.0 from an empty build folder  ``SIGNOFF PASS agg_slice: 28 passed``, record 17 of 17; the
                                                lock was not applicable, because that checkout had no locked
                                                limits beside it
``make signoff`` of release 1.0                 ``SIGNOFF PASS agg_slice: 29 passed``, lock and record 17 of
                                                17 included, and every own check passed
``make signoff-1.1``                            ``SIGNOFF PASS agg_slice-1.1: 29 passed``, with
                                                the record written, and every own check
                                                passed
``--release`` of 1.1                            ``SIGNOFF PASS agg_slice-1.1: 30 passed``, record
                                                18 of 18 compared; the report is marked
                                                release and lists no check as not run
==============================================  ============================================================

3. ECO
======

The ECO's cell and net figures, from its reports and from sign-off's frozen
check, are given in the table.

=====================================  =========================================
Figure                                 Value
=====================================  =========================================
Synthesized cells (synth_cells)        33,396 against 33,035: 361 more
Cells added                            267 (16 scan flops, 240 gates, 11 tap
                                       buffers), against a bound of 722
Cells removed                          138, the old read-data select
Start cells moved, resized             0, 0
Clock tree                             16 new sinks on leaves 1, 5, 6, 8 and 9 of
                                       clk, no other change
Nets rerouted (nets_rerouted)          665 (267 new, 187 start nets with changed pins, 75 neighbours, 138 removed, by the DEFs)
Start nets moved by the router         75 neighbours of the new wires
Scan chains                            983, 983, 982, 999, 983, 983, 982, 983
=====================================  =========================================

4. Timing against release 1.0
=============================

The table gives the figures of sign-off and of the clock report.

=================================  ===================  ===================
Figure                             Release 1.0          Release 1.1
=================================  ===================  ===================
Setup, worst (SS, func)            +21.5 ps             +21.5 ps
Hold, worst                        +3.1 ps (FF)         +4.2 ps (FF)
Clock insertion, SS and FF         291.9, 186.3 ps      293.0, 186.4 ps
Register skew, SS and FF           50.1, 38.0 ps        49.4, 37.8 ps
Macro clock lead at FF             60.9 ps              61.0 ps
Clock slew at TT, worst pin        39.2 ps              39.2 ps
Timed endpoints                    35,010               35,074
=================================  ===================  ===================

5. Own checks
=============

The project's own checks ran on the ECO's final database in ``make
signoff-1.1``. The table gives their results.

========================  ===================================================
Check                     Result
========================  ===================================================
Clock report              PASS: insertion 293.0 ps at SS, 186.4 ps at FF
                          (cap 350), register skew 49.4 and 37.8 ps, macro
                          lead 61.0 ps at FF, worst clock pin slew 38.9 ps at
                          FF
Four-state simulation     PASS on the RTL of 1.1
SLVT share                PASS: 5,665 of 39,167 cells, 14.5% (limit 35%)
Scan flush                PASS: 8 chains of 982 to 999 flops
Track share               PASS: M6 10.8% (limit 15%), M7 21.8% (limit 25%)
Top layer of the GDS      PASS: 631 shapes on M7, none above
Rerouted nets             267 new, 138 removed, 187 start nets rerouted by
                          the patch, 75 neighbours, of 40,241 start nets
Hand-off views of 1.1     PASS: GDS, abstract LEF, netlist, SDC of both
                          modes, SPEF and Liberty for SS, TT and FF, each
                          read back; 1,212 signal ports agree across them,
                          and the abstract's 1,214 pins equal release 1.0's
========================  ===================================================

6. Turnaround
=============

On this machine, shared with other runs, the full flow of release 1.0 took
1 h 56 min from an empty build folder to its sign-off verdict (full_4). The
ECO flow of release 1.1 took 49 min from release 1.0's final database to the
1.1 verdict: synthesis 2 min, the ECO stage 20 min, final report and GDS
6 min, and sign-off 17 min.

7. Runs before the release
==========================

Two release attempts did not finish. In the first, sign-off's LVS found two
n-wells without a tap: the ECO had not filled the sites of the gates that it
removed (fixed in commit a6976ec, with a check that fails on such a gap). In
the second, sign-off passed (29 passed), but an own check of 1.1 named the
ECO's files through release 1.0's stage rules and began synthesizing the 1.0
RTL in the ECO's folder; it was stopped (fixed in commit 7abb4ad). Each
release run started again from release 1.0's final database.

8. Not checked or open
======================

- Sign-off's default mutant draw has no mutant on the new counter or its read
  path. Review draws with ``--seed 1``, ``2`` and ``3`` drew one on the
  counter (``malformed_count[6]`` stuck at 1), caught by the workload run,
  and left seven survivors in logic that release 1.0 shares: 99
  (``core_settle[2]``), 103 (``request_sync`` in the release stall), 92 and
  96 (``capture``) in the ring handshake, 15 (``release_slot[4]``) and 0
  (``release_applied``) in the slot release, and 19 (``stage_complete``) in
  the bitmap update. Eight faults put into a scratch copy of the new counter
  by hand were all caught by the bench of 1.1. The record "Mutant draws of
  releases 1.0 and 1.1" gives what answers each survivor since.
- The ECO finds changed registers by simulation signatures; sign-off's
  equivalence check proves the result.
- The macro timing, the macro power and the IR drop are estimates, because the
  FakeRAM views are typical only. The DRC deck ran on part of the die, as for
  release 1.0.
- The CI rehearsal of ``make ci`` with the function checks of both releases
  ran on commit 9e47cb6 in a fresh clone with an empty HOME, at low priority
  beside the release run: 8 passed, 0 failed in 17 min 26 s. Later commits
  change documents and records only.
