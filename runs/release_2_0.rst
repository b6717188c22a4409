.. ============================================================================
.. release_2_0.rst    release 2.0 of agg_slice: the 870 ps grade
.. ============================================================================

=======================
agg_slice release 2.0
=======================

1. Release
==========

Release 2.0 is the 870 ps (1.15 GHz) grade of the slice: the function of
release 1.3, implemented from its own RTL (``rtl_fast/``) and closed at 870
ps at SS in the die and pins of release 1.0 (plan, section 14). It is made
in a fresh checkout of commit b6a8cb3 beside the locked limits, with an empty
build folder, started at the start of the session, in these steps:

1. At commit b6a8cb3, ``make fast-gds`` ran the grade's flow from the empty
   build folder to GDS (18:01 to 19:45), and beside it ``make gds`` ran
   release 1.0's flow to GDS (18:01 to 19:39), 8 threads each.
2. The grade's final report read setup at SS at -6.6 ps, against +16.0 ps
   before the ECO stage's hold repair (section 3). Commit 9bbd5ac gives the
   grade's ECO stage a setup margin for its hold repair, in the grade's own
   files (``flow/fast/eco.tcl``, ``flow/fast/config.mk``) and a Makefile
   variable that names the stage's script; release 1.0's stage and its
   content stamps are unchanged. At that commit ``make fast-gds`` ran the
   grade's ECO stage, final report and GDS again from the routed database
   (20:00 to 20:25); every earlier stage stayed current by content.
3. ``make signoff`` ran release 1.0's sign-off, own checks and views (19:51
   to 20:26), and beside it ``make eco-gds eco-nets`` ran release 1.1's ECO
   (19:52 to 20:27).
4. ``make signoff-fast SIGNOFF_FLAGS=--record`` ran the sign-off run of
   ``agg_slice_fast``, which wrote its record rows to runs/signoff.csv at
   20:57, then the project's own checks on the grade's final database and
   ``make views-fast`` (20:27 to 21:14). Beside it, ``make signoff-1.1`` ran
   release 1.1's sign-off (20:28 to 21:12), ``make spare-gds spare-nets`` the
   spare ECO of release 1.2 (20:29 to 20:59), ``make signoff-1.2`` release
   1.2's sign-off (20:59 to 21:24) and ``make metal-gds metal-nets
   metal-synth`` the metal fix of release 1.3 (21:01 to 21:24).
5. ``signoff run signoff/agg_slice_fast.toml --release`` ran on the grade's
   final database from 21:13 to 21:45, after step 4 had written the record
   at 20:57 and while its views were still being read back; the release run
   reads the database and the record, not the views.
6. ``make signoff-1.3`` ran release 1.3's sign-off, own checks and views
   (21:24 to 22:03).

The Makefile changed for the grade, so releases 1.0 to 1.3 gave their
verdicts again in this run. Later commits change documents and records
alone, so every stage stays current by content. The machine ran up to four
of these steps at once (a load of up to 28 on 15 cores from 20:30 to 21:30),
so the times are those of a shared machine.

2. Verdicts
===========

The table gives each run's last line; runs/release_2_0_signoff.txt holds
every check's summary line of each sign-off run, cut from its log.

==============================================  ============================================================
Run                                             Verdict
==============================================  ============================================================
``make signoff`` of release 1.0                 ``SIGNOFF PASS agg_slice: 29 passed``, lock and record 17 of
                                                17 included, and every own check and view passed
``make signoff-1.1``                            ``SIGNOFF PASS agg_slice-1.1: 30 passed``, lock, frozen and
                                                record 18 of 18 included, and every own check and view passed
``make signoff-1.2``                            ``SIGNOFF PASS agg_slice-1.2: 30 passed``, lock, frozen and
                                                record 17 of 17 included, and every own check and view passed
``make signoff-1.3``                            ``SIGNOFF PASS agg_slice-1.3: 30 passed``, lock, frozen and
                                                record 17 of 17 included, and every own check and view passed
``make signoff-fast``                           ``SIGNOFF OPEN agg_slice_fast (not signed off): 24 passed;
                                                open: bench, coverage, mutants, gatesim``, with the record
                                                written; every own check and ``make views-fast`` passed.
                                                ``signoff run`` exits 0 on OPEN, so the make target did too
``--release`` of the grade                      ``SIGNOFF FAIL agg_slice_fast (not signed off): 25 passed;
                                                failed: bench, coverage, mutants, gatesim``, record 17 of
                                                17 compared; with the release bars the pending rows count
                                                as failures. The report is marked release and lists no
                                                check as not run
==============================================  ============================================================

The grade is not signed off. Every open item is the locked bench's counters
run at 870 ps or a check that needs it (section 5), each listed in
``signoff/pending``.

3. The ECO stage's setup margin
===============================

Global and detailed routing read the grade at +18.7 and +16.0 ps of setup at
SS. The ECO stage, with release 1.0's script and a hold margin of 15 ps,
found 1,470 endpoints under the margin, repaired them and routed 2,839 nets
again, and the final report then read::

    route timing slow  setup WNS     16.0 TNS        0.0 hold WNS     17.0 TNS        0.0
    final timing slow  setup WNS     -6.6 TNS      -16.0 hold WNS     21.7 TNS        0.0

The worst path runs from ``u_rmw.u_acc[0].row_stage[1].row[69]`` to
``u_rmw.u_acc[0].row_stage[0].row[65]`` through the add cycle's carry chain,
and begins with a hold buffer that the repair put on the register's QN net::

    u_rmw.u_acc[0].row_stage[1].row[69]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   68.38  356.66 v
    hold10513/Y (HB4xp67_ASAP7_75t_R)                                    114.34  471.13 v
    _55548_/Y (INVx1_ASAP7_75t_R)                                         27.58  498.79 ^
    ...
    u_rmw.u_acc[0].row_stage[0].row[65]$_DFF_P_/D                               1053.72
    slack (VIOLATED)                                                             -6.62

The QN net feeds both a short path, which needed hold, and the carry chain.
``repair_timing`` checks setup before it places a hold buffer, but it reads
the buffer's new nets from the placement estimate, so its check passed where
the routed path missed. ``flow/fast/eco.tcl`` now runs release 1.0's stage
with ``-setup_margin 15`` on the hold repair (about twice the miss). From the
same routed database, the stage found the same 1,470 endpoints, routed 2,833
nets again, and the final report read setup at SS at +12.6 ps and hold at FF
at +6.3 ps; sign-off read +12.6 ps and +7.3 ps.

4. The grade against release 1.3
================================

The table gives sign-off's figures of this run and the project's own checks
on the grade's final database against release 1.3's release run
(runs/release_1_3.rst). Figures that rest on the FakeRAM views are
estimates.

=====================================  =====================  =====================
Figure                                 Release 1.3 (943 ps)   Grade (870 ps)
=====================================  =====================  =====================
Setup, func, SS / TT / FF              +21.5 / +147.2 /       +12.6 / +99.3 /
                                       +203.4 ps              +151.7 ps
Setup, shift, SS                       +891.4 ps              +833.7 ps
Hold, worst mode, SS / TT / FF         +18.3 / +10.9 /        +24.2 / +17.1 /
                                       +3.7 ps                +7.3 ps
Worst setup path                       ``select_bypass`` to   ``row_stage[1]`` to
                                       ``row_stage``          ``row_stage[0]`` (add
                                                              cycle, accumulator 1)
Port registers from the mean, SS       23.9 ps (limit 47.2)   20.5 ps (limit 43.5)
Clock-pin slew at TT                   39.2 ps                54.5 ps (limit 60), on
                                                              ``u_slot_state.ram_address[3]``
Power (workload, TT)                   41.42 mW               44.85 mW
Leakage in sign-off's power            1.26 mW                1.26 mW
Macro power in the IR run              3.01 to 3.02 mW,       3.25 to 3.27 mW,
                                       2.99 mW (release 1.0)  3.23 mW
Static IR drop, VDD / VSS              2.29% / 1.71%          2.56% / 1.89%
placed_cells                           39,767                 44,015
Synthesized cells, logic cells         32,720, \-             35,355, 33,112
Hold buffers                           2,314 (release 1.0)    4,307
SLVT share                             14.2%                  11.5% (5,079 of 44,015)
Insertion, SS / FF (routed)            293.0 / 186.4 ps       299.1 / 193.1 ps
Register skew, SS / FF                 49.4 / 37.8 ps         46.1 / 37.6 ps
Macro lead at FF                       61.0 ps                56.0 ps
Track share M6, M7                     10.8%, 21.8%           10.8%, 21.8%
Wire, vias                             427,464 um, 432,460    429,394 um, 455,097
Scan chains                            8 of 982 to 999        8 of 1,001 to 1,002,
                                                              flush passed
Spare distance, worst register         27.7 um                23.9 um (limit 40)
Time to the verdict                    4 h 25 min for         2 h 56 min from the
                                       releases 1.0 to 1.3    empty folder (18:01 to
                                       from an empty folder   20:57), with the ECO
                                                              stage run twice, on a
                                                              shared machine
=====================================  =====================  =====================

The grade's hold buffers are the 4,307 cells named ``hold*`` in the final
database, counted as for release 1.0: 2,617 from the repair after the tree
(FLW-0969), 251 from global routing's repair, and the other 1,439 from the
ECO stage, whose own summary line (``Inserted 4 hold buffers``) counts only
its last pass. Run fast_4, made before the die was corrected by 4 nm, had
4,712 and +2.9 ps of setup at SS.

5. Own checks
=============

The project's own checks ran on the grade's final database in ``make
signoff-fast``. The table gives their results.

========================  ===================================================
Check                     Result
========================  ===================================================
Floorplan                 PASS: utilization 46.5% of the core from the
                          synthesized netlist (target 46%), core 223.24 x
                          159.57 um, 1.40:1, die 227.56 x 163.89 um, four
                          facing pairs with 22.37 um channels, 8 chains
Clock report              PASS: insertion 299.1 ps at SS, 193.1 ps at FF
                          (cap 350), register skew 46.1 and 37.6 ps, macro
                          lead 56.0 ps at FF, 80 tied clock pins of unused
                          spare flops left out
Four-state simulation     PASS on the grade's RTL: 1,346 core cycles and 316
                          ring cycles checked, 8 results
SLVT share                PASS: 11.5% (limit 35%)
Scan flush                PASS: 8 chains of 1,001 to 1,002 flops, 2,068 bits
                          shifted through each
Track share               PASS: M6 10.8% (limit 15%), M7 21.8% (limit 25%)
Top layer of the GDS      PASS: 643 shapes on M7, none above
Spare distance            PASS: 600 spares in 40 clusters, worst register 23.9
                          um from a complete cluster (limit 40)
Hand-off views            PASS: GDS, abstract LEF, netlist, SDC of both
                          modes, SPEF and Liberty for SS, TT and FF, each
                          written in a session of its own corner and read
                          back; 1,212 signal ports agree across them, and the
                          abstract's 1,214 pins equal release 1.0's
========================  ===================================================

6. Failed or unchecked
======================

- Sign-off's bench check fails the locked bench's counters run at 870 ps: 3
  errors in 2 of its 11 cases (``clear_with_rule_errors``: MALFORMED read
  0x9e and ERRORS 0xee where the model allows 0xa0 and 0xf0;
  ``saturated_clear_meets_set``: the sweep lands no clear on both beat
  edges). The run fails on the RTL of release 1.3 too: its model bounds a
  ring write's landing by windows fixed in core cycles, which the 4.0 ns
  ring clock outlasts at 870 ps. The bench is locked, so the run stays
  failing; 15 of 16 bench items pass.
- Sign-off's gate-level check fails the same run on the synthesized and
  final netlists (22 of 24 items pass).
- Sign-off's coverage and mutant checks cannot be measured while a run
  fails. ``signoff/agg_slice_fast_function.toml`` runs the counters run at
  943 ps and every other run at 870 ps; its figures (bench 16 of 16, 100% of
  lines and branches, default draw 30 of 30 and 18 of 20) are from run
  fast_function3 on the same RTL, not from this release run.
- Three mutant survivors of the grade's review draws that release 1.3's
  draws did not leave stand in ``signoff/pending`` with their causes
  (runs/mutant_draws.rst, section 6).
- Sign-off's DRC deck ran on 79 of the die's 391 windows (its default draw),
  as for releases 1.0 to 1.3; 43,936 markers lie in 17 rules that stock
  blocks break too, which sign-off does not judge.
- The macro timing, macro power and IR drop rest on the typical-only FakeRAM
  views.

7. Layout
=========

runs/release_2_0.png is the grade's final database of this run, drawn by
``make fast-picture PICTURE_ODB=.../6_final.odb``: the eight accumulator
macros along the south edge in four facing pairs, the bitmap macro in the
north-west, and the logic in the channels and the north band, with the fill.

8. Runs before the release
==========================

The grade was developed in runs fast_0 to fast_5 (runs/fast_0.rst,
runs/fast_1.rst, table in runs/runs.rst): the path classes at 870 ps, the
add-cycle and credit-path RTL, the gate clock re-tap, the hold margin of the
ECO stage and the die corrected by 4 nm to release 1.0's width. The bench
runs, coverage and mutant draws of the grade's function are in
runs/mutant_draws.rst, section 6, and runs/own_checks.rst.
