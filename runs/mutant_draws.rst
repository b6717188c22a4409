.. ============================================================================
.. mutant_draws.rst    mutant draws of releases 1.0, 1.1 and 1.3
.. ============================================================================

===========================================
Mutant draws of releases 1.0, 1.1 and 1.3
===========================================

1. Draws
========

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic. A mutant that a proof shows to change no output is replaced,
and so is one set aside by rule. The default draw takes no seed, and the
review draws take ``--seed 1``, ``2`` and ``3``. The draws of sections 3 and 4
ran with the bench of commit 0c4df1d, on release 1.0 (``signoff/agg_slice.toml``)
and on release 1.1 after ``make eco-src`` (``signoff/agg_slice_1_1.toml``). One
draw took 256 to 327 s, two at a time at low priority. Section 5 gives the
draws of release 1.3.

2. Cause and fix
================

The review draws of release 1.1 had left seven survivors in logic that both
releases share, because the bench was too narrow in three places. The
release cases used a few slots, so a fault in the stale flag of one copy out of
256 went unseen. The case ``errors`` reached row 5 of the slot rules through
the bypass for one worker only. No case sent packets in the first cycles after
a core reset while an access was waiting, and the model let such an access
land at any packet after the reset.

The bench now releases every slot in turn (``release_each_slot``), sends a
newcomer for every worker from 4 to 31 at every bypass stage
(``newcomer_each_spacing``), and sends packets across a core reset while a
job table write waits (``access_after_core_reset``). The model lets no packet
whose second beat comes within 15 cycles of the core's restart see an access
(interface specification, section 9.1). Mutants 0 and 15 show in the
DUPLICATES count that release_each_slot reads at its end, mutant 19 as a
unicast to the newcomer, and mutant 99 as results for packets that must
still find the job disabled. The other three survivors change the
ports only with a ``clk`` period beyond the supported range and are listed
with 90 and 98 in the limits of the test plan (section 4).

The table gives each survivor of the review draws of 1.1, by its number
there, and what answers it now.

=======  ====  ==========================================  ==========================================
Mutant   Seed  Change                                      Answer
=======  ====  ==========================================  ==========================================
15       1     ``release_slot[4]`` stuck at 0 in the       release_each_slot, caught in
               compare of one copy's release               ``test=release,seed=5``
99       1     ``core_settle[2]`` stuck at 0, a settle     access_after_core_reset, caught in the
               count of 7 cycles                           core reset run
103      1     a stalled release kept pending after its    test plan, section 4
               request falls
92       2     the access data loaded in every core cycle  test plan, section 4
96       2     the access address loaded in every cycle    test plan, section 4
               except at the capture
0        3     ``release_applied`` stuck at 1 in the       release_each_slot, caught in
               stale set of one copy                       ``test=release,seed=5``
19       3     ``~stage_complete`` stuck at 1 for bit 9    newcomer_each_spacing, caught in
               of the bypass bitmap                        ``test=slots,seed=1``
=======  ====  ==========================================  ==========================================

The figures of the review draws of 1.1 before and after the new cases are
given in the table.

====  =================  =================  ===================  ===================
Seed  All, before        All, after         Control, before      Control, after
====  =================  =================  ===================  ===================
1     29 of 30           30 of 30           18 of 20             19 of 20
2     30 of 30           30 of 30           18 of 20             18 of 20
3     28 of 30           30 of 30           20 of 20             20 of 20
====  =================  =================  ===================  ===================

The reports read as follows for seed 1 of release 1.1, before and after:

::

  control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
  control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
  note: survivor 103 (control): agg_ring.sv:265: u_ring.request_sync stuck at 1
        in 'release_stall & request_sync', in the logic of u_ring.access_pending

3. Release 1.0
==============

The table gives the draws of release 1.0. A mutant's number depends on the
RTL text, so the same change can carry another number than in release 1.1.

=======  =======  ========  ================================================  ==============================
Draw     All      Control   Survivors                                         Answer
=======  =======  ========  ================================================  ==============================
default  30 / 30  18 / 20   90, the request term that holds a stalled         test plan, section 4
                            release inverted; 98, the access address loaded
                            in every core cycle
seed 1   30 / 30  19 / 20   102, stalled release kept pending after its       test plan, section 4
                            request falls
seed 2   30 / 30  18 / 20   92, access data loaded in every core cycle; 96,   test plan, section 4
                            access address loaded in every cycle except the
                            capture
seed 3   30 / 30  20 / 20   none
=======  =======  ========  ================================================  ==============================

In seed 1 the settle count mutant is number 98 and is caught by the core reset
run, and the release compare mutant 15 by the release run. In seed 3 mutant 0
is caught by the release run and mutant 19 by the slots run.

4. Release 1.1
==============

The table gives the draws of release 1.1.

=======  =======  ========  ================================================  ==============================
Draw     All      Control   Survivors                                         Answer
=======  =======  ========  ================================================  ==============================
default  30 / 30  18 / 20   90, the request term that holds a stalled         test plan, section 4
                            release inverted; 98, the access address loaded
                            in every core cycle
seed 1   30 / 30  19 / 20   103, stalled release kept pending after its       test plan, section 4
                            request falls
seed 2   30 / 30  18 / 20   92, access data loaded in every core cycle; 96,   test plan, section 4
                            access address loaded in every cycle except the
                            capture
seed 3   30 / 30  20 / 20   none
=======  =======  ========  ================================================  ==============================

In both releases the default draw set aside mutant 7 by rule and seed 2 set
aside mutants 6 and 10, as before. Seeds 1 and 2 each replaced one control
mutant that a proof showed to be equivalent.

5. Release 1.3
==============

The draws of release 1.3 ran with the bench of commit 9f64eea on
``signoff/agg_slice_1_3.toml`` after ``make metal-src``, each as ``signoff run``
with ``--only lock,design,bench,coverage,mutants``, two at a time at low
priority. Lock, design, bench, coverage and mutants passed in every draw. The
table gives each draw with its output folder and the time of its mutant check.

=======  ==============================  =======  =======  =====  =========
Draw     Output                          All      Control  Time   Survivors
=======  ==============================  =======  =======  =====  =========
default  ``build/signoff/tb13_default``  30 / 30  18 / 20  522 s  90, 98
seed 1   ``build/signoff/tb13_seed1``    30 / 30  19 / 20  532 s  103
seed 2   ``build/signoff/tb13_seed2``    30 / 30  18 / 20  437 s  92, 96
seed 3   ``build/signoff/tb13_seed3``    30 / 30  20 / 20  372 s  none
=======  ==============================  =======  =======  =====  =========

The survivors are the control mutants of the ring handshake that the draws of
release 1.1 left, with the same numbers and changes (section 4). They change
the ports only with a ``clk`` period beyond the supported range and stand in
the limits of the test plan, in its section 4. Release 1.3 leaves the
handshake as it is.

Seed 1 drew mutant 17, the hold term of SATURATED inverted
(``saturated | result_saturated``), which the workload run caught. No other
draw put a mutant on SATURATED or its read path. As in release 1.1, the default
draw set aside mutant 7 by rule and seed 2 set aside mutants 6 and 10, and
seeds 1 and 2 each replaced one control mutant that a proof showed to be
equivalent.

6. The 870 ps grade
===================

The locked bench fails its counters run at 870 ps (runs/fast_0.rst), and
sign-off's mutant check needs every run to pass with no mutant on, so the
draws of the grade ran on ``signoff/agg_slice_fast_function.toml``, which runs
that one run at 943 ps and every other run at 870 ps, with the RTL of commit
ef8b184 (``rtl_fast/``). The table gives each draw.

=======  ======================================  =======  =======  =====  ================
Draw     Output                                  All      Control  Time   Survivors
=======  ======================================  =======  =======  =====  ================
default  ``build/signoff/fast_function3``        30 / 30  18 / 20  326 s  90, 97
seed 1   ``build/signoff/fast_function3_seed1``  29 / 30  19 / 20  326 s  10, 107
seed 2   ``build/signoff/fast_function3_seed2``  28 / 30  18 / 20  336 s  14, 26, 92, 98
seed 3   ``build/signoff/fast_function3_seed3``  30 / 30  20 / 20  285 s  none
=======  ======================================  =======  =======  =====  ================

The control survivors are the handshake mutants of releases 1.1 and 1.3 under
new numbers: the request term of a stalled release (90, 107) and the capture
enable of the access registers (97, 92, 98). Three survivors are new, and
each stands in ``signoff/pending`` with its cause, because the bench is
locked:

- 10 of seed 1, the credit select stuck at 0 on bit 7 of the count
  (``agg_late_select``). Bit 7 of the count is 0 in every reachable state,
  since the count never exceeds ``EGRESS_CREDITS`` (16), so no run can show
  it.
- 14 of seed 2, ``bit_propagate[28]`` stuck at 1 in the group propagate of
  adder lane 5, and 26 of seed 2, ``bit_generate[24]`` stuck at 0 in the
  carry-low sum of adder lane 10. Each changes one lane's sum only for
  operand bits that no run gave that lane. They are mutants 13 and 25 of
  release 1.3's seed 2 draw, which the run ``test=random,seed=12`` caught at
  943 ps. At 870 ps the ring clock spans more core cycles, so that run's
  traffic takes another course, and no run caught them. This cause is read
  from the two draws and was not tested further.

7. Bench
========

Bench and coverage passed on releases 1.0 and 1.1 with the bench of commit
0c4df1d. The table gives the figures.

=======================  ===========  ===========
Figure                   Release 1.0  Release 1.1
=======================  ===========  ===========
Runs passed              12 of 12     12 of 12
Simulation, all runs     8.1 s        9.4 s
Lines covered            100%         100%
Branches covered         100%         100%
=======================  ===========  ===========

Built by hand with the RTL of 1.0, the bench of 1.1 still fails as before,
with ``register 09 reads 0000, expected 0018`` in two_errors_one_cycle and
with ``register 09 reads 0000, expected 0002`` in register_map.

With the sources of commit 9f64eea, which adds the bench of release 1.3, bench
and coverage passed on all three releases. Releases 1.0 and 1.1 ran ``--only
bench,coverage`` with their own RTL and bench, which the patches of release 1.3
leave as they are. The table gives the figures, release 1.3's from its default
draw.

=======================  ===========  ===========  ===========
Figure                   Release 1.0  Release 1.1  Release 1.3
=======================  ===========  ===========  ===========
Runs passed              12 of 12     12 of 12     12 of 12
Simulation, all runs     8.3 s        9.7 s        9.9 s
Lines covered            100%         100%         100%
Branches covered         100%         100%         100%
=======================  ===========  ===========  ===========

The runs of releases 1.0 and 1.1 wrote ``build/signoff/tb13_bench_1_0`` and
``build/signoff/tb13_bench_1_1``. Release 1.3 covers 396 lines and 116
branches, against 391 and 114 in release 1.1.

8. Not checked
==============

The claim that the surviving mutants 90, 92, 96, 98 and 103 (102 in release
1.0's seed 1) show only with a core period beyond 4.0 ns rests on the reading
of the RTL in the test plan. A slow core cannot confirm it. With
``+test=ring_stall,handshake +seed=9`` at 8.0 and 16.0 ns the design without a
mutant fails ring_reset_in_handshake_write and _read as well, as the interface
specification (section 7.5) predicts, and so do mutants 92 and 96. At 4.0 ns
all three pass.
Gate-level simulation and the other checks of sign-off did not run with the
new bench, nor with the bench of release 1.3.
