.. ============================================================================
.. runs.rst    table of the implementation runs of agg_slice
.. ============================================================================

==============
agg_slice runs
==============

The table lists every run that decided something, newest last. Timing is at
SS in the flow's own reading, before extraction, except for full_1, full_2
and full_3, whose figures are sign-off's in the functional mode after
extraction, and eco_1, whose figures come from the stage's own extraction. The eco11
runs give the ECO stage's reading before routing, and eco11_3 the final
report's, which matches it. The spare12 runs were not timed, except
spare12_8, whose figures are sign-off's, and their DRC column holds the
markers on the tie nets. The metal13 runs give sign-off's figures, and their
DRC column holds the markers on the changed nets in the edited database.
The runs of the 870 ps grade (fast_0 to fast_3) give the flow's reading
after the tree, retime_1_0 the path-class report of release 1.0's database,
and fast_3, fast_4 and release_2_0 sign-off's figures; rel20_eco1 gives the
final report of the release run's first ECO stage. release_1_4 and
release_2_1 give sign-off's figures, and rel21_1 the final report of 2.1's
first layout. A dash marks a figure that
the stage does not give.

===========  =========  =======  ========  =========  =====  =====  ==========  =======================================
Run          Stage      WNS ps   TNS ps    Hold       Ovfl.  DRC    Core um2    Outcome
===========  =========  =======  ========  =========  =====  =====  ==========  =======================================
place_1      placement  -29.0    -361.1    244 viol.  \-     \-     34,072      RMW_DEPTH raised to 4, two RTL fixes
place_2      placement  -22.5    -70.7     224 viol.  \-     \-     35,622      within 5% of the period; CI rehearsal
cts_1        clock      \-       \-        \-         \-     \-     35,622      insertion 380 to 545 ps at SS, over
                                                                                the 350 ps cap; not routed
cts_2        clock      -86.5    -329.1    +20.9 SS   \-     \-     35,622      insertion 318 ps at SS; setup under
                                           +9.3 FF                              the -47 ps gate for routing
cts_3        clock      +0.3     0.0       +20.9 SS   \-     \-     35,622      insertion 304 ps at SS, skew 79 ps;
                                           +9.3 FF                              ready for global route
route_1      routing    -11.5    -270.2    +27.0 SS   0      \-     35,622      global route clean; detailed routing
                                           +10.0 FF                             stopped (DRT-0255), state macro pins
                                                                                off the M4 tracks
full_1       GDS and    -3.5     -7.3      +21.2 SS   0      0      35,622      routed clean; sign-off misses setup by
             sign-off                      +2.9 FF                              3.5 ps and slew on 40 pins; routed
                                                                                repair off; RTL frozen
eco_1        repair on  +3.5     0.0       +2.7 FF    \-     0      35,622      the repair stage on full_1's routed
             routed db                                                          database routes clean: setup +3.5 ps,
                                                                                39 slew pins to 0, 474 to 0 markers
full_2       GDS and    +19.0    0.0       +0.2 FF    0      0      35,622      scan enable tree, gate balance, chain
             sign-off                                                           reorder; sign-off misses one clock pin
                                                                                (73.958 ps at TT, out_last)
full_3       GDS and    +21.5    0.0       +3.1 FF    0      0      35,622      far clock pin buffered; hold missed by
             sign-off                                                           0.1 ps in shift at FF, then repaired on
                                                                                the routed database: SIGNOFF PASS
full_4       GDS and    +21.5    0.0       +3.1 FF    0      0      35,622      release 1.0 again from an empty build
             sign-off                                                           folder: SIGNOFF PASS, record 17 of 17
eco11_1      ECO        -68.1    -1,275.0  -9.9 FF    \-     \-     35,622      touched nets estimated from placement;
                                                                                repair stopped (RSZ-3006)
eco11_2      ECO        -128.0   -17,818   +5.5 FF    \-     0      35,622      new gates on a register's net, 385 ps
                                                                                slew; routed clean; fill overlapped
eco11_3      ECO        +21.5    0.0       +5.5 FF    \-     0      35,622      tap buffers, own fill: 267 cells added,
                                                                                138 removed, routed clean
release_1_1  ECO and    +21.5    0.0       +4.2 FF    \-     0      35,622      release 1.0 and 1.1 both SIGNOFF PASS,
             sign-off                                                           1.1 with the release bars too
spare12_1    spare ECO  \-       \-        \-         \-     61     35,622      spares under start wires; router
                                                                                stalled at 24 GB, stopped
spare12_2    spare ECO  \-       \-        \-         \-     37     35,622      3 clear M2 tracks a cell; clusters
                                                                                spread over up to 26 rows
spare12_3    spare ECO  \-       \-        \-         \-     12     35,622      compact boxes, tie cells first
spare12_4    spare ECO  \-       \-        \-         \-     2-8    35,622      4 tracks; a flop's M2 pin under a
                                                                                start wire; stopped
spare12_5    spare ECO  \-       \-        \-         \-     1      35,622      own M2 shapes clear; one short at a
                                                                                tie hub
spare12_6    spare ECO  \-       \-        \-         \-     0      35,622      tie hubs clear: 80 tie nets routed, no
                                                                                start net changed
spare12_7    spare ECO  \-       \-        \-         \-     0      35,622      region shares corrected
spare12_8    spare ECO  +21.5    0.0       +3.5 FF    \-     1      35,622      first release run: sign-off fails
             and                                                                routing and DRC on one M3 corner
             sign-off                                                           that the router does not judge
spare12_9    spare ECO  \-       \-        \-         \-     1      35,622      marker blocked in the same session;
                                                                                same wire
spare12_10   spare ECO  \-       \-        \-         \-     0      35,622      marker blocked in a new session: clean
                                                                                in the placed database
release_1_2  spare ECO  +21.5    0.0       +3.5 FF    \-     0      35,622      releases 1.0, 1.1 and 1.2 SIGNOFF PASS,
             and                                                                1.2 with the release bars too
             sign-off
metal13_1    metal fix  +21.5    0.0       +3.7 FF    \-     1      35,622      frozen fails on M1 via landing pads;
             and                                                                old bench fails on the new bit; router
             sign-off                                                           marker cleared in round 2
metal13_2    sign-off   +21.5    0.0       +3.7 FF    \-     0      35,622      every check passes but the record,
                                                                                with M1 unfrozen and the 1.3 bench
release_1_3  metal fix  +21.5    0.0       +3.7 FF    \-     0      35,622      releases 1.0 to 1.3 SIGNOFF PASS, 1.3
             and                                                                with the release bars too
             sign-off
retime_1_0   routed     -51.5    \-        \-         \-     \-     35,622      release 1.0's database at 870 ps: add
             1.0 db                                                             cycle, bypass select and out_credit fail
fast_0       clock      -18.8    -18.8     +9.6 FF    \-     \-     35,622      grade flow on 1.3's RTL; repair stalled
                                                                                on scan_en until the flow reading left
                                                                                it out; insertion 358 ps, not routed
fast_1       clock,     -36.3    -107.7    +9.9 FF    0      0      35,622      add-cycle RTL; out_credit fails, 61.1 ps
             routed                                                             clock slew at FF; routed clean in its
             apart                                                              own folder (38.5 min)
fast_2       clock      +19.3    0.0       +9.6 FF    \-     \-     35,622      late select on out_credit, 60 um leaves;
                                                                                insertion 353.9 ps, gate fed from 115 um
fast_3       GDS and    +17.7    0.0       -3.4 SS    0      0      35,622      gate clock wires; sign-off fails hold on
             sign-off                                                           7 ingress inputs and the locked bench's
                                                                                counters run
fast_4       ECO and    +2.9     0.0       +2.9 FF    \-     0      35,622      fast_3 with hold repaired to 15 ps:
             sign-off                                                           SIGNOFF OPEN, 24 passed, only the locked
                                                                                bench's counters run open
fast_5       floorplan  \-       \-        \-         \-     \-     35,622      die 227.556 um: the floorplan's abstract
                                                                                has 1,214 pins equal to release 1.0's
rel20_eco1   ECO        -6.6     -16.0     +6.3 FF    \-     0      35,622      release run at b6a8cb3: a 114 ps hold
                                                                                buffer on the add cycle; the grade's
                                                                                hold repair gets a 15 ps setup margin
release_2_0  ECO and    +12.6    0.0       +7.3 FF    \-     0      35,622      grade SIGNOFF OPEN, 24 passed, only the
             sign-off                                                           locked bench's counters run open; views
                                                                                pass; releases 1.0 to 1.3 PASS again
release_1_4  ECO and    +13.1    0.0       +9.4 FF    \-     0      35,622      1.06 GHz grade laid out again with the
             sign-off                                                           handshake mend and scan_en timed in
                                                                                shift: SIGNOFF PASS, 28 passed; release
                                                                                bars 29 passed, record 17 of 17
rel21_1      ECO and    +15.3    0.0       +11.2 FF   \-     0      35,622      870 ps grade, first layout: electrical
             sign-off                                                           failed, 2 pins over the slew limit at
                                                                                SS, 57 at FF; the ECO stage splits slow
                                                                                loads
release_2_1  ECO and    +14.5    0.0       +5.4 FF    \-     0      35,622      SIGNOFF OPEN, 24 passed, only the locked
             sign-off                                                           bench's counters run open
===========  =========  =======  ========  =========  =====  =====  ==========  =======================================

Hold counts before the clock tree are with ideal clocks. Each run has a
record of its own in this folder, under its name. ``signoff.csv`` holds the
main figures of full_3 as ``signoff run signoff/agg_slice.toml --record``
wrote them; sign-off's record check compares every later run with it.
