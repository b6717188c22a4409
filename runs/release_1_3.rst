.. ============================================================================
.. release_1_3.rst    release 1.3 of agg_slice
.. ============================================================================

=======================
agg_slice release 1.3
=======================

1. Release
==========

Release 1.3 adds SATURATED, bit 9 of STATUS, by a metal-only fix on release
1.2's spares (plan, section 13). Every cell, its place and the fill stay as
in release 1.2, and only wires and vias change. It is made from commit
4ac2a91, in a fresh checkout beside the locked limits, with an empty build
folder, started at the start of the session, in these steps:

1. At commit cad4da0, ``make gds`` ran release 1.0's flow from the empty
   build folder to GDS (07:01 to 08:45).
2. At commit 0e2d4fb, which changes the clock report, ``make cts`` judged the
   clock tree again with it (no stage was made again). ``make signoff`` then
   ran release 1.0's sign-off, own checks and views (08:50 to 09:31), and
   beside it ``make eco-gds eco-nets`` ran release 1.1's ECO (08:51 to 09:33).
3. ``make signoff-1.1`` ran release 1.1's sign-off, own checks and views
   (09:36 to 10:30), and beside it ``make spare-gds spare-nets`` ran the spare
   ECO of release 1.2 (09:36 to 10:13).
4. At commit 4ac2a91, ``make signoff-1.2`` ran release 1.2's sign-off, own
   checks and views (10:13 to 10:57), and beside it ``make metal-gds
   metal-nets metal-synth`` ran the metal fix from release 1.2's final
   database and the synthesis of the 1.3 RTL (10:13:51 to 10:36:34).
5. ``make signoff-1.3 SIGNOFF_FLAGS=--record`` ran the sign-off run of
   ``agg_slice-1.3``, which wrote its record rows to runs/signoff.csv, the
   project's own checks and the views of 1.3 (from 10:39).
6. ``signoff run signoff/agg_slice_1_3.toml --release`` ran on the same
   database from 10:49, ten minutes after step 5, and compared its record at
   its end, after step 5 had written the rows. A first start at 10:40 was
   stopped by hand after 20 s, so that it could not finish before the rows
   were written.

Later commits change documents and records alone, so every stage stays
current by content. Every step ran on a machine shared with the others and,
until step 4, with the development runs of the fix and a CI rehearsal.

2. Verdicts
===========

The table gives each run's last line.

==============================================  ============================================================
Run                                             Verdict
==============================================  ============================================================
``make signoff`` of release 1.0                 ``SIGNOFF PASS agg_slice: 29 passed``, lock and record 17 of
                                                17 included, and every own check and view passed
``make signoff-1.1``                            ``SIGNOFF PASS agg_slice-1.1: 30 passed``, lock, frozen and
                                                record 18 of 18 included, and every own check and view passed
``make signoff-1.2``                            ``SIGNOFF PASS agg_slice-1.2: 30 passed``, lock, frozen and
                                                record 17 of 17 included, and every own check and view passed
``make signoff-1.3``                            ``SIGNOFF PASS agg_slice-1.3: 29 passed``, lock, frozen and
                                                goals included, with the record written, and every own
                                                check and view passed
``--release`` of 1.3                            ``SIGNOFF PASS agg_slice-1.3: 30 passed``, record 17 of 17
                                                compared; the report is marked release and lists no check
                                                as not run
==============================================  ============================================================

3. The fix
==========

The table gives the fix's figures, from its reports and sign-off's frozen
check.

=====================================  ==================================================
Figure                                 Value
=====================================  ==================================================
Operations                             33 on 14 nets, 5 of them new
                                       (``eco/saturated_fix.txt``)
Spares taken                           5 of cluster spare_24 in the north band: the scan
                                       flop, the AOI21, the OAI21 and both inverters
Spares free                            515 of 520: 346 in the north band, 39 in each
                                       channel, 13 beside the bitmap macro
Cells added, removed, resized, moved   0, 0, 0, 0
Base layers                            every cell and fill cell in its place (frozen
                                       base_layers passed)
Nets whose wires changed               14, the plan's list: 5 new, 9 routed again, 0
                                       neighbours, of 40,450 start nets
Rounds of the routing                  2: round 1 left one M3 corner spacing marker on
                                       ``_23494_`` in the edited database, round 2 none
Masks changed                          M1 (landing pads of the VIA12 vias on cell
                                       pins), V1, M2, V2, M3, V3, M4, V4, M5
Masks kept                             V5, M6, V6, M7 (frozen layers passed)
Wire and vias of the changed nets      167.5 um and 263 vias before, 270.5 um and 445
                                       after (M2 +41.0, M3 +33.8, M4 +23.9, M5 +4.3 um)
Longest changed net                    ``_00082_``, 78.3 um before, 101.1 um after
Scan chains                            8 of 982 to 999, chain 2 one flop longer (983),
                                       flush passed
=====================================  ==================================================

The spare map of 1.3 is runs/spare_map_1_3.txt, and runs/metal13.png shows
the window from (60, 130) to (126, 160) um, with the taken spares in magenta
and the 14 changed nets in black.

4. Timing and cost against release 1.2
======================================

The table gives the figures of sign-off, the clock report and ``make
metal-timing``. The bar for setup, hold and power is 2% of 1.2's figure, and
2% of the period (18.9 ps) for a slack.

=================================  ===================  ===================
Figure                             Release 1.2          Release 1.3
=================================  ===================  ===================
Setup, worst (SS, func)            +21.5 ps             +21.5 ps
Setup, func at TT and FF           +147.5, +203.5 ps    +147.2, +203.4 ps
Hold, worst (FF, shift)            +3.5 ps              +3.7 ps
Hold, func at SS, TT and FF        +19.2, +12.8, +4.4   +19.2, +12.4, +4.3
Power (workload, TT, estimate)     41.414 mW            41.416 mW
Leakage in sign-off's power        1.2615 mW            1.2615 mW
Clock insertion, SS and FF         293.0, 186.4 ps      293.0, 186.4 ps
Register skew, SS and FF           49.4, 37.8 ps        49.4, 37.8 ps
Clock slew at TT, worst pin        39.2 ps              39.2 ps
IR drop                            2.29%                2.29%
Registers, timed endpoints         7,884, 35,074        7,885, 35,078
Wire length, vias                  427,361 um, 432,278  427,464 um, 432,460
=================================  ===================  ===================

The table gives the slack of each new path in the fixed database, with the
spares' RVT delays (``make metal-timing``, extracted), against release 1.2
where the path existed.

=================================================  ===========  ===========
Path                                               Release 1.2  Release 1.3
=================================================  ===========  ===========
``descriptor[29]`` and clear to SATURATED, setup                +398.4 ps
SATURATED to ``read_data[9]``, setup               +252.0 ps    +169.7 ps
``descriptor[29]`` to ``out_desc[29]``, setup      +186.3 ps    +154.1 ps
Into SATURATED, hold                                            +39.2 ps
Into ``read_data[9]``, hold                        +41.6 ps     +64.6 ps
``release_all`` to the new flop's SI, hold (shift)              +15.9 ps
New flop to ``release_waiting``'s SI, hold         +14.8 ps     +28.3 ps
=================================================  ===========  ===========

Setup moved by 0 ps and the worst hold by +0.1 ps, power by +0.004%, all
inside the bars. The tapped QN net of ``descriptor[29]`` went from 10.6 fF
to 16.2 fF, and the ``out_desc[29]`` port's setup slack fell by 32.2 ps to
+154.1 ps, with the port's own net unchanged. The clock leaf
``clknet_leaf_0_clk`` took the new flop as its 41st sink. Its other sinks'
mean arrival at SS moved from 248.9 to 248.3 ps, and the new flop's is 247.0
ps, 1.3 ps before the mean. The synthesis of the 1.3 RTL, which only the
equivalence check reads, has 32,720 cells against 33,396 for 1.1's RTL, a
difference of ABC's mapping that the layout does not carry.

5. Own checks
=============

The project's own checks ran on the fixed database in ``make signoff-1.3``.
The table gives their results.

========================  ===================================================
Check                     Result
========================  ===================================================
Clock report              PASS: insertion 293.0 ps at SS, 186.4 ps at FF
                          (cap 350), register skew 49.4 and 37.8 ps, macro
                          lead 61.0 ps at FF, worst clock pin slew at FF
                          39.0 ps on a register clock pin, 79 tied clock pins
                          of unused spare flops left out
Four-state simulation     PASS on the RTL of 1.3
SLVT share                PASS: 14.2% (limit 35%)
Scan flush                PASS: 8 chains of 982 to 999 flops, the taken flop
                          in chain 2; 79 spare flops tied low and the free
                          spares left out of the simulated copy
Track share               PASS: M6 10.8% (limit 15%), M7 21.8% (limit 25%)
Top layer of the GDS      PASS: 631 shapes on M7, none above
Cluster distance          PASS: worst register 27.7 um from a complete
                          cluster (limit 40), spare_24 no longer complete
Spare map                 5 taken, 515 free
Rerouted nets             5 new, 9 routed again, 0 neighbours, of 40,450
Hand-off views of 1.3     PASS: GDS, abstract LEF, netlist, SDC of both
                          modes, SPEF and Liberty for SS, TT and FF, each
                          read back; 1,212 ports agree across them, and the
                          abstract's 1,214 pins equal release 1.0's
========================  ===================================================

6. Bench of release 1.3
=======================

The bench of 1.3 adds eight cases for SATURATED (test plan), each seen
failing on a mutant of the 1.3 RTL (runs/own_checks.rst). Sign-off's bench,
coverage, gate simulation and mutant checks passed in the release run, with
100% of lines and branches, and the default draw caught 30 of 30 mutants and
18 of 20 in control logic. The review draws (``--seed 1``, ``2``, ``3``) are
recorded in runs/mutant_draws.rst: 30 of 30 in each, and 19, 18 and 20 of 20
in control logic. Their survivors are the five handshake mutants of the test
plan's limits (section 4).

7. Runs before the release
==========================

The fix was developed in runs metal13_1 and metal13_2 on the database of the
release run of 1.2 (runs/metal13.rst). The first sign-off run failed frozen
on M1, whose via landing pads sign-off counts, and the bench of release 1.1
failed on the new bit. M1 left the frozen list, and the bench of 1.3 was
added. The release run then gave the same database, DEF for DEF, as
metal13_2.

8. Turnaround
=============

On this machine, shared with the other runs, the metal fix took 23 min from
release 1.2's final database to GDS, its synthesis of the 1.3 RTL included,
and sign-off of 1.3 28 min, so 1.3's verdict came 54 min after release 1.2's
final database. In the same checkout, the spare ECO of 1.2 took 37 min to GDS
and its sign-off 22 min, release 1.1's ECO 42 min and its sign-off 36 min,
and release 1.0's full flow 1 h 44 min from an empty build folder to GDS and
its sign-off 26 min, each beside other runs.

9. Not checked or open
======================

- The kit's LEF carries no antenna rules, so sign-off's antenna check had
  nothing to judge, and the longest changed net (101 um) was not judged for
  antennas. No diode could have been added.
- The fix changes nine of the thirteen masks. Every net that could carry the
  read term was routed on M5 or M6 in release 1.2, so M5 and V4 change, and
  M1 changes by via landing pads.
- Each changed net was routed again whole, the clock leaf among them.
- The spares are RVT. Every new path was timed with their delays.
- The macro timing, the macro power and the IR drop are estimates, because
  the FakeRAM views are typical only. The DRC deck ran on part of the die, as
  for the earlier releases.
- Five survivors of the mutant draws (90, 98, 92, 96 and 103) remain, each
  with its reason in the test plan.
- The CI rehearsal of ``make ci`` ran on commit edef6e7 in a fresh clone
  with an empty HOME on the otherwise idle machine, after the release run:
  9 passed, 0 failed in 992 s, with the function checks of 1.0, 1.1 and 1.3
  side by side. An earlier rehearsal on commit 4f19c3c, at low priority beside
  the release run, also passed (9 of 9) but took 3,958 s. Later commits change
  documents and records alone.
