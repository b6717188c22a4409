.. ============================================================================
.. release_1_4.rst    releases 1.4 and 2.1 of agg_slice
.. ============================================================================

============================
agg_slice releases 1.4, 2.1
============================

1. Release
==========

Releases 1.4 and 2.1 mend the register handshake and time ``scan_en`` in the
shift mode, in both grades (plan, section 15). Each is laid out again from
RTL. They are made in a fresh checkout beside the locked limits, with an
empty build folder under ``/var/cache``, started at the start of the session
at commit 70b4dcd, in these steps:

1. At commit 70b4dcd, ``make signoff`` started release 1.0's flow and
   sign-off at 04:50, at low priority, so that releases 1.0 to 1.3 would give
   their verdicts again from this checkout.
2. At commit e334d4d (the handshake patch, the shift SDC of both releases,
   their settings and make targets), ``make r14-gds`` and ``make r21-gds``
   ran the flows of releases 1.4 and 2.1 from the empty folder to GDS (04:59
   to 06:18 and 06:20), 8 threads each.
3. At commit ed31fcb (the bench case ``core_reset_read_poll_straddle``),
   ``make signoff-1.4 SIGNOFF_FLAGS=--record`` ran the sign-off run of
   ``agg_slice-1.4`` (06:20 to 06:44), the project's own checks and the views,
   and beside it ``make signoff-2.1 SIGNOFF_FLAGS=--record``.
4. Sign-off of 2.1 failed its electrical check on the first layout (section
   5) and was stopped. Commits 54a7cc2 and 5b2f28a add the split of slow
   loads to the ECO stage of 2.1 alone. ``make r21-gds`` then ran the ECO
   stage, final report and GDS again from the routed database (06:50 to
   07:11); every earlier stage stayed current by content.
5. ``signoff run signoff/agg_slice_1_4.toml --release`` ran from 06:50 to
   07:08 on 1.4's final database and the record that step 3 wrote.
6. ``make signoff-2.1 SIGNOFF_FLAGS=--record`` ran again from 07:12,
   which wrote 2.1's record rows to runs/signoff.csv at 07:33, then the
   project's own checks and the views (to 07:46). ``signoff run
   signoff/agg_slice_2_1.toml --release`` ran from 07:34 to 07:58.
7. Releases 1.0 to 1.3, at the commits above, whose changes touch none of
   their inputs: ``make signoff`` (release 1.0, from step 1, verdict at
   08:02, views by 08:07), ``make eco-gds eco-nets`` (07:36 to 08:10),
   ``make signoff-1.1`` (08:10 to 08:38), ``make spare-gds spare-nets``
   (08:11 to 08:29), ``make signoff-1.2`` (08:29 to 08:54), ``make metal-gds
   metal-nets metal-synth`` (08:29 to 08:44) and ``make signoff-1.3`` (from
   08:45), each with its own checks and views. Release 2.0 was not built
   again: its files are unchanged, and its last release run is that of
   commit 9bbd5ac.

The machine ran up to three flows at once (a load of up to 35 on 15 cores),
so the times are those of a shared machine.

2. Verdicts
===========

The table gives each run's last line.

==============================================  ============================================================
Run                                             Verdict
==============================================  ============================================================
``make signoff-1.4 SIGNOFF_FLAGS=--record``     SIGNOFF PASS agg_slice-1.4: 28 passed; not applicable:
                                                frozen, antenna, rebuilt, levels, faults, record (15 figures
                                                written)
1.4 with the release bars (``--release``)       SIGNOFF PASS agg_slice-1.4: 29 passed; record 17 of 17
own checks of 1.4                               check_floorplan, clock_report, four_state_sim, slvt_share,
                                                scan flush (8 passed, 0 failed), track_share,
                                                check_top_layer, spare_distance: PASS
``make views-1.4``                              every view written and read back, 11 checks in OpenROAD, 0 failed, 1,212 ports agree; the abstract's 1,214 pins equal release 1.0's
first sign-off of 2.1 (stopped)                 FAIL electrical, 7 of 13 items passed (section 5)
``make signoff-2.1 SIGNOFF_FLAGS=--record``     SIGNOFF OPEN agg_slice_fast-2.1: 24 passed; open: bench,
                                                coverage, mutants, gatesim (all on the locked bench's counters
                                                run at 870 ps, in ``signoff/pending``)
2.1 with the release bars (``--release``)       SIGNOFF FAIL agg_slice_fast-2.1: 25 passed; failed: bench,
                                                coverage, mutants, gatesim; record 17 of 17
own checks of 2.1                               check_floorplan, clock_report, four_state_sim, slvt_share,
                                                scan flush (8 passed, 0 failed), track_share,
                                                check_top_layer, spare_distance: PASS
``make views-2.1``                              the same: 11 checks, 0 failed; 1,214 pins equal release 1.0's
function checks of 2.1, counters run at 943 ps  SIGNOFF PARTIAL: lock, design, bench (16 of 16), coverage
                                                (414 of 414 lines, 114 of 114 branches), mutants (30 of 30,
                                                18 of 20) passed; run r21_function, in the working checkout
                                                at commit ed31fcb
``make signoff`` (release 1.0)                  SIGNOFF PASS agg_slice: 29 passed; record 17 of 17; own
                                                checks and views pass
``make signoff-1.1``                            SIGNOFF PASS agg_slice-1.1: 30 passed; record 18 of 18; own
                                                checks and views pass
``make signoff-1.2``                            SIGNOFF PASS agg_slice-1.2: 30 passed; record 17 of 17; own
                                                checks and views pass
``make signoff-1.3``                            SIGNOFF PASS agg_slice-1.3: 30 passed; record 17 of 17;
                                                own checks and views pass (to 09:11)
==============================================  ============================================================

3. The straddling poll
======================

The bench case ``core_reset_read_poll_straddle`` (test plan, section 6) was
run on the RTL of release 1.3 at 943 ps and on ``rtl_fast/`` at 870 ps and
4.0 ns, without the handshake patch, in the run of ``+seed=6``. It failed on
each, and it was the only case of the run to fail::

    ERROR cycle 120975 [core_reset_read_poll_straddle] read of 45 returned ab00, expected one of 0000
    ERROR cycle 120975 [core_reset_read_poll_straddle] the poll with its first body word 3 ring
      cycles after the decision returned ab00 with a core reset 1 cycles from the read's decision,
      the register held 0000
    CASE core_reset_read_poll_straddle FAIL (108 errors)

The torn value came at reset offsets 1 to 5 at 943 ps, 2 to 5 at 870 ps and
1 at 4.0 ns, each time on the poll whose first body word left in the ring
cycle before the read data loaded. With the patch the same case passed at
all three periods and for seeds 1 to 14, and 17 of its 90 tries at 943 ps
closed the handshake earlier than a read without a reset, which shows that
the sweep cuts the acknowledge short. The patch adds one flop and one input
of the ring side's open condition, and sign-off's crossing check of both
releases passed with it (8 of 8 items).

4. The shift mode
=================

The released shift SDC holds ``scan_en`` at 1 by case analysis, so no path
from ``scan_en`` was timed in any signed-off mode. The SDC of releases 1.4
and 2.1 holds ``scan_mode`` alone. Shift, capture and the scan-enable tree
are then timed at 10 ns, and sign-off's slack check of 1.4 passed in shift at
every corner (setup +896.4 ps at SS, hold +9.4 ps at FF, every path of the
mode). A reading of the final database of 1.4 with sign-off's parasitics and
the shift SDC, from ``scan_en`` alone, gave::

    u_rmw.u_acc[7].row_stage[2].u_stage_gate.u_icg/SE (ICGx4_ASAP7_75t_L) 10026.39 4539.92 5486.47 (MET)   setup, SS
    u_ring.multicast_count[6]$_SDFF_PP0_/SE (SDFHx1_ASAP7_75t_L)             273.40  381.62  108.22 (MET)   hold, SS
    u_ingress.first_beat[265]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)                198.86  270.01   71.15 (MET)   hold, FF
    u_slot_state.state_stage[1].u_stage_gate.u_icg/SE (ICGx4_ASAP7_75t_L)    114.12  283.52  169.41 (MET)   hold, FF, gates

The same reading of release 2.1 gave setup +5,282.0 ps at SS, hold +73.3 ps
at FF (``u_ring.job_group_table[202]``) and +140.4 ps at SS at the SE pins,
and +176.6 ps at FF at the clock-gate test pins. Sign-off's slack check of
2.1 passed in shift at every corner too (setup +817.8 ps at SS, hold +5.6 ps
at FF).

The first reading of this kind loaded the SDC before the clock was
propagated, so its port delays counted from the ideal clock edge and showed
hold misses of -115 ps at SS and -68 ps at FF. Sign-off reads the SDC with
propagated clocks, and the input delay then counts from the register nearest
the mean arrival, as the specification's budgets do. The figures above are
from that reading.

The flow of both releases leaves ``scan_en`` free, as release 1.0's does, so
hold repair already saw these paths. The hand-off Liberty models are written
from the functional mode and carry no arc from ``scan_en``.

5. Slew on the first layout of 2.1
==================================

The first sign-off of 2.1 failed its electrical check::

    fail slew/func/SS: 2 pins over; worst u_ingress.first_beat[502]$_DFF_P_/D 0.336 ns (at most 0.32),
      place6762/A 0.336 ns (at most 0.32)
    fail slew/func/FF: 57 pins over; worst _49323_/C 0.338 ns (at most 0.32), _49214_/C 0.338 ns

The SS misses are the two loads of a long ingress wire behind a wire buffer.
The FF misses are the far loads of net6632, 124 loads behind a BUFx24 on the
test-mode path of ``scan_mode``, which the SDC holds constant but sign-off
still counts. The ECO stage's own reading of the routed database saw 61
misses, but the released stage's ``repair_design`` found only 7 of them and
left these. Run once for each scene with the scene made current, it still
found 2 at FF and left 55 misses, so the tool's repair does not reach them.

The ECO stage of release 2.1 (``flow/release_2_1/eco.tcl``) runs the
released stage and, after its slew repair, moves the load pins within 5% of
their limit at any scene onto a BUFx12f of their own, placed a fifth of the
way from the loads to the driver. Nets driven by a port or by a dont_touch
cell are left, with a warning. In the release run it split two nets::

    eco: 2 loads of net2317 moved to a buffer at (153.9, 115.1)
    eco: 68 loads of net6632 moved to a buffer at (115.5, 149.5)
    eco: 2 nets split for slew

The table gives the ECO stage's final report and sign-off's electrical check
before and after.

=========================  ======================  ======================
Figure                     First layout            With the split
=========================  ======================  ======================
Final report, setup at SS  +15.3 ps                +14.5 ps
Final report, hold at FF   +11.2 ps                +11.2 ps
Slew, pins over, SS / FF   2 / 57                  0 / 0
=========================  ======================  ======================

6. Against the released layouts
===============================

The README's table of releases 1.4 and 2.1 gives both against releases 1.3
and 2.0. Release 1.4's worst path at placement was ``out_credit`` to the
credit count at -62.1 ps in the flow's reading, before the tree's repair; it
was -5.6 ps after the tree and +4.7 ps at global route, where the gate of 5%
of the period stands. Release 1.0 read -22.5 ps on the same class at its
placement (run place_2). The grade's RTL forms the count for both values of
``out_credit`` and selects it in one AO22 cell (``agg_late_select``), while
release 1.4 keeps the RTL of 1.3, so that path is the one that starts
furthest from closure at its placement.

The table gives sign-off's mean ``clk`` arrival in the functional mode, midway
between early and late arrivals, from the reports of ``make signoff-1.4`` and
``make signoff-2.1`` in this run (the ``--release`` runs read the same
figures). Sign-off does not write these figures to its record rows.

=======  ========  ========  ========
Release  SS (ps)   TT (ps)   FF (ps)
=======  ========  ========  ========
1.4      245.6     185.4     153.0
2.1      247.7     186.7     153.9
=======  ========  ========  ========

7. Failed or unchecked
======================

- The first sign-off of 2.1 failed on slew (section 5), and was run again
  with the split.
- Release 2.1 is not signed off: the locked bench's counters run fails at
  870 ps, as in release 2.0 (test plan, section 5).
- ``make views-1.4`` and ``make views-2.1`` inside steps 3 and 6 stopped at
  the pin comparison, because release 1.0's abstract was not yet written.
  Both ran again once release 1.0's sign-off had written it (08:07 to 08:21),
  and passed.
- The default mutant draw of both releases puts no mutant on
  ``access_closing``. Its stuck-at-0 fault is the released RTL, on which the
  new case fails; no other fault of the flop was run.
- The antenna check has nothing to judge (the kit's LEF has no antenna
  rules), and the DRC deck ran on 79 of the die's 391 windows.
- The macro timing, macro power and IR drop rest on the typical-only FakeRAM
  views and are estimates.

8. Layout
=========

runs/release_1_4.png and runs/release_2_1.png are the routed blocks of the
two releases, with the eight accumulator macros along the south edge in
four facing pairs and the bitmap macro in the north-west.
