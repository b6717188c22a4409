.. ============================================================================
.. release_1_2.rst    release 1.2 of agg_slice
.. ============================================================================

=======================
agg_slice release 1.2
=======================

1. Release
==========

Release 1.2 is release 1.1 with 600 spare cells in 40 clusters for
metal-only fixes (plan, section 12), made by a spare-cell ECO on release
1.1's final database. It is made from commit 091f23f, in a fresh checkout
beside the locked limits, with an empty build folder, in these steps:

1. At commit 6544960, ``make gds`` ran release 1.0's flow from the empty
   build folder to GDS (1 h 32 min).
2. At commit 17f5a9d, which adds the bench cases of section 6, ``make
   signoff`` found every stage of release 1.0 current by content and ran
   release 1.0's sign-off, own checks and views. In parallel ``make eco-gds
   eco-nets`` ran release 1.1's ECO flow from release 1.0's final database.
3. At commit 32f3358, ``make signoff-1.1`` ran release 1.1's sign-off, own
   checks and views.
4. The spare ECO then ran from release 1.1's final database. The first run
   (spare12_8, commits 32f3358 and caaeec5) failed sign-off on one M3 corner
   (section 7).
5. At commit 091f23f, ``make signoff-1.2 SIGNOFF_FLAGS=--record`` ran the
   spare ECO again to GDS, the sign-off run of ``agg_slice-1.2``, which wrote
   its record rows to runs/signoff.csv, the project's own checks and the views
   of 1.2.
6. ``signoff run signoff/agg_slice_1_2.toml --release`` ran on the same
   database beside the sign-off run of step 5, once the GDS was written. It
   compared its record at its end, after step 5 had written the rows.

Later commits change documents and records alone, so every stage stays
current by content.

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
``make signoff-1.2``                            ``SIGNOFF PASS agg_slice-1.2: 29 passed``, lock, frozen and
                                                goals included, with the record written, and every own
                                                check and view passed
``--release`` of 1.2                            ``SIGNOFF PASS agg_slice-1.2: 30 passed``, record 17 of 17
                                                compared; the report is marked release and lists no check
                                                as not run
==============================================  ============================================================

3. Spares
=========

The spare ECO's figures, from its reports and sign-off's frozen check, are
given in the table.

=====================================  =========================================
Figure                                 Value
=====================================  =========================================
Clusters                               40: 27 in the north band, 3 in each of
                                       the four channels, 1 beside the bitmap
                                       macro
Cells added (cells_added)              600, 13 spares and 2 tie cells a
                                       cluster, equal to the plan's count
Cells removed, resized, moved          0, 0, 0
Fill under the spares                  567 fill and decap cells taken out,
                                       753 smaller ones put back around the
                                       spares, every row closed
Tie nets                               80
Nets rerouted (nets_rerouted)          80, the new tie nets alone, at most 80
Start nets whose wires changed         0 of 40,370, by the final DEFs
Rounds of the tie routing              2: round 1 left one marker in the
                                       placed database, round 2 none
Register to nearest complete cluster   mean 11.3 um, worst 27.7 um, limit 40
Placed cells with and without spares   39,767 and 39,167
=====================================  =========================================

4. Timing and cost against release 1.1
======================================

The table gives the figures of sign-off, the clock report and ``make
spare-cost``. The bar for setup, hold and power is 2% of 1.1's figure, and
2% of the period (18.9 ps) for a slack.

=================================  ===================  ===================
Figure                             Release 1.1          Release 1.2
=================================  ===================  ===================
Setup, worst (SS, func)            +21.5 ps             +21.5 ps
Setup, func at TT and FF           +147.0, +203.4 ps    +147.5, +203.5 ps
Hold, worst (FF, shift)            +4.2 ps              +3.5 ps
Hold, func at SS, TT and FF        +19.1, +12.2, +4.2   +19.2, +12.8, +4.4
Power (workload, TT, estimate)     41.414 mW            41.414 mW
Leakage in sign-off's power        1.2614 mW            1.2615 mW
Clock insertion, SS and FF         293.0, 186.4 ps      293.0, 186.4 ps
Register skew, SS and FF           49.4, 37.8 ps        49.4, 37.8 ps
Clock slew at TT, worst pin        39.2 ps              39.2 ps
IR drop                            2.29%                2.29%
Logic cells (placed_cells)         39,167               39,767
Cell area                          6,244.8 um2          6,328.2 um2
Logic cell leakage, TT             88.57 uW             88.66 uW
Logic cell leakage, SS             699.97 uW            701.31 uW
Spares alone, area and leakage                          83.4 um2, 0.10 uW at
                                                        TT, 1.34 uW at SS
Timed endpoints                    35,074               35,074
Wire length, vias                  426,871 um, 429,876  427,361 um, 432,278
=================================  ===================  ===================

5. Own checks
=============

The project's own checks ran on the spare database in ``make signoff-1.2``.
The table gives their results.

========================  ===================================================
Check                     Result
========================  ===================================================
Clock report              PASS: insertion 293.0 ps at SS, 186.4 ps at FF
                          (cap 350), register skew 49.4 and 37.8 ps, macro
                          lead 61.0 ps at FF. Its worst clock pin slew at FF,
                          40.3 ps, is at ``spare_26_sdfh_1/CLK``, a pin on a
                          tie net, which the report takes for a clock pin
Four-state simulation     PASS on the RTL of 1.1
SLVT share                PASS: 5,665 of 39,767 cells, 14.2% (limit 35%)
Scan flush                PASS: 8 chains of 982 to 999 flops; 80 spare flops
                          tied low on CLK, SE, SI and D, and the spares and
                          the fill around them (1,353 cells named
                          ``spare_*``) left out of the simulated copy
Track share               PASS: M6 10.8% (limit 15%), M7 21.8% (limit 25%)
Top layer of the GDS      PASS: 631 shapes on M7, none above
Cluster distance          PASS: 7,942 registers, mean 11.3 um, 99th
                          percentile 23.4 um, worst 27.7 um
                          (``u_rmw.u_acc[1].ram_q[74]`` to spare_26), limit
                          40 um; every cluster complete
Rerouted nets             80 new, 0 removed, 0 start nets changed, of
                          40,370 start nets
Hand-off views of 1.2     PASS: GDS, abstract LEF, netlist, SDC of both
                          modes, SPEF and Liberty for SS, TT and FF, each
                          read back; 1,212 ports agree across them, the
                          abstract's 1,214 pins equal release 1.0's, and the
                          netlist carries all 600 spares of the spare map
========================  ===================================================

Against release 1.1, setup moved by +0.005 ps, the worst hold by -0.6 ps
(0.07% of the period) and power by +0.002%, all inside the bars. The tie
wires add 490 um of wire and 2,402 vias. Their coupling to start wires is the
likely cause of the hold change in shift mode at FF, which was not traced
path by path.

6. Bench of both releases
=========================

The review draws of release 1.1 had left seven survivors in logic that both
releases share. Four are now caught by new bench cases and three stand in the
test plan's limits, because they show only with a core period outside the
supported range (runs/mutant_draws.rst). The default draw and the three
review draws ran on both releases with the new bench: all 30 of 30, and 18,
19, 18 and 20 of 20 in control logic, on each release. Bench and coverage
passed on both releases, at 100% of lines and branches.

7. Runs before the release
==========================

The first run of the spare ECO in this checkout (spare12_8) passed 27 checks,
frozen and goals among them, and failed routing and DRC on one M3
corner-to-corner spacing of 16 nm between a tie wire and a start via. The
router does not judge corner spacing against the special nets that hold the
start wires. The route stage now checks each routing in the placed database
and routes again around each marker, and the release run needed two rounds
(runs/spare12.rst).

8. Turnaround
=============

On this machine, shared with other runs, the spare ECO took 2 min to place
the spares, 8 min for the two rounds of tie routing and checks, and 6 min for
the final report and GDS, and sign-off of 1.2 took 25 min, so 1.2's
verdict came 40 min after release 1.1's final database. In the same
checkout, release 1.1's ECO flow took 35 min from release 1.0's final
database to GDS and its sign-off 22 min (57 min), and release 1.0's full flow
took 1 h 32 min from an empty build folder to GDS and its sign-off 26 min.

9. Not checked or open
======================

- The spares are RVT and the registers LVT, so a fix with a spare flop must
  be timed with the RVT delays.
- No metal-only fix has been made with the spares. The steps of a fix are in
  the integration notes (section 12.2) but were not run.
- The macro timing, the macro power and the IR drop are estimates, because
  the FakeRAM views are typical only. The DRC deck ran on part of the die, as
  for the earlier releases.
- Three survivors of the review draws (92, 96 and 103) and the two of the
  default draw (90 and 98) remain, each with its reason in the test plan.
- The CI rehearsal of ``make ci`` ran on commit 091f23f in a fresh clone
  beside the locked limits with an empty HOME, at low priority beside the
  release run: 8 passed, 0 failed in 893 s. Later commits change documents
  and records alone.
