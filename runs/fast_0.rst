.. ============================================================================
.. fast_0.rst    first timing of the 870 ps grade
.. ============================================================================

=============================================================
Runs retime_1_0 and fast_0: where the 870 ps grade starts
=============================================================

1. Runs
=======

Run retime_1_0 timed release 1.0's final database at 870 ps: the database of
the release run of 1.3, extracted again, read with the grade's functional SDC
(``constraints/fast/func.sdc``) at SS with clocks propagated, by ``make
path-classes``. Run fast_0 took the grade's own flow (``make fast-place``,
then ``make fast-cts``) on the RTL of release 1.3 as it stands in
``rtl_fast/`` before any change for speed, with the die fixed at 227.56 x
163.89 um, 8 threads.

2. Path classes
===============

Each failing endpoint is put in the first class whose pattern matches its
start and end (``scripts/path_classes.tcl``). The table gives the worst slack
and the failing endpoints of each class. Classes with no path within 100 ps
of failing are left out: ring crossings, ring and scan ports, the macro
address and write data, the macro read, and the credit and framing logic
behind ``in_valid``.

=====================  =============================  ===============================
Class                  retime_1_0 (routed, SS)        fast_0 placement (ideal clock)
=====================  =============================  ===============================
add cycle              -51.5 ps, 832 endpoints        -35.3 ps, 209 endpoints
bypass select          -22.3 ps, 21 endpoints         +0.4 ps
egress port            -2.9 ps, 1 endpoint            -83.6 ps, 8 endpoints
                       (``out_credit`` to the count)  (``out_credit`` to the count)
bitmap cycle           +67.5 ps                       -3.9 ps, 1 endpoint
=====================  =============================  ===============================

The report lines of retime_1_0::

    add cycle     -51.5   832  u_rmw.u_acc[4].select_bypass[2]$_DFF_P_ -> u_rmw.u_acc[4].row_stage[0].row[37]$_DFF_P_
    bypass select -22.3    21  u_slot_state.packet_address_q[1]$_DFF_P_ -> u_slot_state.select_ram_q$_DFF_P_
    egress port    -2.9     1  out_credit -> u_ingress.credits_free[7]$_SDFF_PP0_

The add cycle is the largest class by far, as the plan expects. The
``out_credit`` path, which the routed 1.0 tree and repair left within 3 ps,
is the worst at placement: the pin is on the east edge and the count and
``in_ready`` at the west, so about 220 um of wire lie in its 407 ps.

3. The first tree
=================

The first tree (run fast_0, first attempt) spent its setup repair on
``scan_en``: with the test inputs free, as the flow reads them for hold, the
scan enable tree had 494 ps at 870 ps in place of 538, and the repair stayed
at -74.3 ps on an SE pin for over 3,800 iterations::

    3835* | ... | -74.305 | -31037.0 | -7050.9 | 1806 | u_ring.poll_data\[2\]$_SDFFE_PP0P_/SE

Sign-off holds both test inputs at 0 in the functional mode and times them at
10 ns in shift, so their setup at 870 ps exists in neither mode. (The second
half is wrong: release 2.0's shift mode holds ``scan_en`` at 1, so no mode
times it. Release 2.1 times it in shift, runs/release_1_4.rst, section 4.) The grade's
flow reading (``flow/fast/timing.sdc``) therefore leaves it out of repair, and
the run was stopped. With that change the tree and its repair ended at -18.8
ps at SS, worst on ``out_credit`` to ``credits_free[7]``, and hold at +21.0
ps (SS) and +9.6 ps (FF)::

    cts timing slow  setup WNS    -18.8 TNS      -18.8 hold WNS     21.0 TNS        0.0
    cts timing fast  setup WNS    142.6 TNS        0.0 hold WNS      9.6 TNS        0.0

The clock report stopped the run before routing, on insertion estimated from
placement::

    clock_report: figure insertion_slow_ps       358.2
    clock_report: FAIL slow: insertion 358.2 ps over 350 ps

The gate balance of the released post-tree hook did not settle: one gate
stayed 46 ps late, and the delays given to the others raised the register
mean from 171.5 to 187.6 ps at FF in eight passes, against 171.4 to 174.7 in
release 1.0. The ungated registers, ``credits_free`` and ``in_ready`` among
them, stayed where the root had been set, about 55 ps ahead of the mean at
SS, which is outside the 43.5 ps that sign-off allows port registers at 870
ps.

4. The bench at 870 ps
======================

The locked bench of release 1.3 passes 11 of its 12 runs at 870 ps. The
counters run fails, on the RTL of release 1.3 as on the grade's::

    ERROR cycle 13887 [clear_with_rule_errors] read of 09 returned 009e, expected one of 00a0
    ERROR cycle 13961 [clear_with_rule_errors] read of 05 returned 00ee, expected one of 00f0
    ERROR cycle 221450 [saturated_clear_meets_set] the sweep did not land the clear on both beat edges

Its model bounds where a ring write lands by windows fixed in core cycles,
and the 4.0 ns ring clock spans more core cycles at 870 ps than at 943 ps.
The same run passes at 943 ps. The bench is locked, so the run stays failing
and is listed in ``signoff/pending``, with coverage and the mutant draws,
which need every run to pass. ``signoff/agg_slice_fast_function.toml`` runs
the counters run at 943 ps and every other run at 870 ps to measure them
(run fast_function1): 16 of 16 bench items, 409 of 409 lines and 114 of 114
branches, mutants 30 of 30 and 18 of 20 in control logic.

5. What followed
================

The add cycle got per-lane copies of its selects and of ``accumulate``, formed
before edge 2, and a gated addend in place of the mux after the adder (plan,
section 14). The ``out_credit`` path and the tree's gate balance are carried
to run fast_1.
