.. ============================================================================
.. test_plan.rst    testbench runs and reset cases of agg_slice
.. ============================================================================

=====================
agg_slice test plan
=====================

1. Testbench
============

The testbench ``agg_slice_tb`` drives every port of the slice and checks every
output at every edge against a reference model of the interface
specification. The model keeps one history for every place in the packet
order where a register write may have landed, and drops a history as soon as
the ports contradict it. A case that fails brings the slice back with both
resets, so that the cases after it still run.

A run is one line of plusargs. ``+test=`` names one test or several separated
by commas, ``+seed=`` seeds the stimulus, and ``+period_ns=`` sets the ``clk``
period (943 ps by default; the first value given wins, so a run's own period
stands before the one that sign-off adds). A later test in a list starts from
both resets at their minimum length and takes the run's seed plus its place in
the list. Every run starts with both resets at their minimum length from
power-up.

2. Runs
=======

The table lists the runs of the bench with their ``clk`` period and what they
cover.

==========================================================  ========  ============================================
Plusargs                                                    clk (ns)  Covers
==========================================================  ========  ============================================
``+test=workload``                                          0.943     full rate and latency, the figures of
                                                                      sign-off
``+test=slots +seed=1``                                     0.943     every row of the slot rules, the shadow
                                                                      copy, the bypass at every spacing, a
                                                                      newcomer at every bypass stage
``+test=ingress +seed=2``                                   0.943     framing, malformed packets, withdrawn
                                                                      beats, phase
``+test=credits +seed=3``                                   0.943     egress credits, STATUS, traffic manager
                                                                      latency
``+test=ring +seed=4``                                      0.943     ring words and frames, hop counts, register
                                                                      map, BUSY and retry, cut frames
``+test=release +seed=5``                                   0.943     slot release and the job change order,
                                                                      every slot released in turn
``+test=core_reset,ring_reset,resets,handshake +seed=6``    0.943     the reset cases of section 3, except the
                                                                      random start and the stall, the wait
                                                                      after a core reset
``+test=ring_stall,handshake +seed=9 +period_ns=4.0``       4.0       the slow end of the ``clk`` range: the
                                                                      release stall and a reset in each cycle
                                                                      of the handshake
``+test=random_start +seed=10 +verilator+rand+reset+2``     0.943     the power-up reset from a random state
``+test=random +seed=11``                                   0.943     random traffic, accesses and resets
``+test=random +seed=12``                                   0.943     random traffic, accesses and resets
``+test=counters``                                          0.943     counter limits, two errors in one cycle,
                                                                      clear with events, MALFORMED (section 2.1)
==========================================================  ========  ============================================

2.1 Cases of release 1.1
------------------------

Release 1.1 adds the register MALFORMED at address 0x09 (interface
specification, section 8.1). The model counts a malformed packet in ERRORS and
in MALFORMED at the edge after the beat that makes it malformed. A register
write lands at an edge, and two counts at one edge are cleared together or not
at all. Each read of MALFORMED is checked against the model, and the reads of
all the counters include it. The table lists the cases that release 1.1 adds
or extends. No run is added.

=========================  ========  ===========================================================
Case                       Test      Covers
=========================  ========  ===========================================================
register_map               ring      MALFORMED reads zero after reset and ignores a write. With
                                     MALFORMED at two, the unmapped addresses one bit away from
                                     0x09 and 0x0A, 0x0F, 0x10, 0x3F, 0x60, 0x80 and 0xFF read
                                     zero.
malformed                  ingress   MALFORMED beside ERRORS for one-beat and overlong packets
orphan_second_beat         ingress   MALFORMED reads one after a core reset and the
                                     orphan beat
counter_limit              ingress   MALFORMED stops at 16'hFFFF together with ERRORS
two_errors_one_cycle       counters  MALFORMED counts the 24 malformed packets and none of the
                                     rule errors
clear_with_events          counters  MALFORMED equals ERRORS after a clear among one-beat packets
                                     on every cycle
errors_not_malformed       counters  a disabled job, a worker at or above n and a newcomer to a
                                     complete copy count in ERRORS alone
malformed_back_to_back     counters  two one-beat packets on consecutive cycles, a one-beat
                                     packet right after an overlong packet's end and an overlong
                                     packet right after a one-beat one, each counted once
clear_meets_malformed      counters  a clear swept one cycle at a time across three one-beat
                                     packets on consecutive cycles, which must leave none, some
                                     and all of them, with ERRORS equal to MALFORMED
clear_with_rule_errors     counters  a clear among rule errors and malformed packets counted at
                                     one edge, with ERRORS equal to PACKETS plus MALFORMED
malformed_limit            counters  MALFORMED at 16'hFFFE, then 16'hFFFF, and still 16'hFFFF
                                     after three more malformed packets and a rule error
random                     random    reads of addresses 0x00 to 0x09 among random traffic,
                                     malformed packets and resets
=========================  ========  ===========================================================

The sweep of clear_meets_malformed needs a result of one or two packets left.
Such a result means that the clear landed in the cycle of a count, which must
then be lost in both counters. Only two one-beat packets are counted in
consecutive cycles. An overlong packet has at least three beats and is counted
after its second, so a one-beat packet right after its end is counted two
cycles later.

2.2 Cases for the shared logic
------------------------------

The mutant draws of release 1.1 with seeds 1 to 3 left survivors in logic
that both releases share. The cases in the table answer those that show at
the ports inside the supported clock range. They are part of the bench of
both releases, and no run is added.

=======================  ==========  ===========================================================
Case                     Test        Covers
=======================  ==========  ===========================================================
newcomer_each_spacing    slots       a newcomer to a complete copy at spacings of 2, 4 and 6
                                     cycles and again through the memory, for workers 4 to 31.
                                     Each is dropped as an error and must not join B, so the
                                     second one is dropped as well.
release_each_slot        release     every slot released in turn while both its copies hold an
                                     open round, then a duplicate to every copy. A release that
                                     misses a copy of its slot completes that copy, and one that
                                     marks a copy of another slot stale changes the DUPLICATES
                                     count.
access_after_core_reset  core_reset  a job table write that opens during a core reset, and
                                     packets to the job from the first cycle after the reset
=======================  ==========  ===========================================================

Row 5 of the slot rules needs a worker below n that is not in the bitmap of a
complete copy. With one job on the slot this cannot happen, so
newcomer_each_spacing sends the newcomer from a second job with 32 workers, as
the case ``errors`` does.

The model lets no packet see an access that is still open when the core
reset ends, if the packet's second beat is accepted within 15 cycles of the
first edge at which the core logic runs again (interface specification,
section 9.1). In access_after_core_reset the packets before that point must
be dropped as errors of a disabled job.

2.3 Cases of release 1.3
------------------------

Release 1.3 adds SATURATED, STATUS bit 9 (interface specification, section
8.4). The model keeps the bit beside the counters. A result with S set sets it
at the edges of both its beats, and each of these edges is a point at which a
clear can land before or after the set, as at a count edge. A read of STATUS
must show the bit and the credit field as they were after one and the same
edge. The table lists the cases that release 1.3 adds, each a test of its own.

=========================  ==========  ===========================================================
Test                       Run         Covers
=========================  ==========  ===========================================================
saturated_multicast        slots       a copy whose S is set by the second of three packets. The
                                       bit reads clear until the multicast of the third sets it.
saturated_unicast          slots       after a clear, a unicast from a cached copy with S clear
                                       leaves the bit clear and one from a copy with S set sets it
saturated_held             slots       120 packets with results of S clear, drops and malformed
                                       packets leave the bit clear. After a saturated multicast,
                                       three rounds of 90 such packets with reads, releases and
                                       job table writes leave it set.
saturated_set_edge         credits     a read of STATUS swept across the first beat of a saturated
                                       multicast while the traffic manager returns one held credit
                                       per cycle, so that the credit field tells the edge that the
                                       read sampled. The sweep must read the bit both clear and set
                                       inside the credit ramp.
saturated_control_clear    counters    CONTROL written with bit 1 alone and with zero, and writes
                                       to STATUS, RELEASE and PACKETS, leave the bit set. CONTROL
                                       bit 0 clears it, alone and together with bit 1.
saturated_core_reset       core_reset  a ring reset leaves the bit set. A core reset of minimum
                                       length clears it, and so does one that cuts a saturated
                                       result between its beats.
saturated_clear_meets_set  counters    a clear swept one cycle at a time, twice over 16 offsets,
                                       across the beats of a saturated unicast, with one-beat
                                       packets counted on six consecutive edges around the beats
saturated_other_addresses  ring        with the bit set, every address from 0x00 to 0xFF except
                                       0x03 reads bit 9 zero. The job table is written with bit
                                       9 clear and most other bits set.
=========================  ==========  ===========================================================

In saturated_clear_meets_set, MALFORMED after each step gives the edge at
which the clear landed. A clear at the first beat's edge must leave the bit
set, because the second beat sets it again, and a clear at the second beat's
edge must leave it clear. The sweep must land the clear on both edges. The
random runs read STATUS among traffic whose sums saturate, and most cases read
STATUS at their end, so the bit is checked throughout the bench.

The new tests run after the tests of five existing runs, and the tests before
them keep their seeds. The table lists the runs of release 1.3 that differ from
those of section 2.

=============================================================================  ========
Plusargs                                                                       clk (ns)
=============================================================================  ========
``+test=slots,saturated_multicast,saturated_unicast,saturated_held +seed=1``   0.943
``+test=credits,saturated_set_edge +seed=3``                                   0.943
``+test=ring,saturated_other_addresses +seed=4``                               0.943
``+test=core_reset,ring_reset,resets,handshake,saturated_core_reset +seed=6``  0.943
``+test=counters,saturated_control_clear,saturated_clear_meets_set``           0.943
=============================================================================  ========

3. Reset cases
==============

The table gives the bench cases for each reset case of the interface
specification, section 9, and for the resets that meet a register access
(section 6). Every case checks the ports against the model through the reset
and after it.

==================================================  ================================================  ============
Reset case                                          Bench cases                                       Test
==================================================  ================================================  ============
``rst_n`` alone in mid-traffic                      core_mid_traffic, reset_mid_beat,                 core_reset
                                                    reset_between_result_beats
``ring_rst_n`` alone in mid-traffic                 ring_mid_traffic                                  ring_reset
Beat in the first core cycle after ``rst_n``        beat_after_core_reset                             core_reset
Frame in the first ring cycle after ``ring_rst_n``  frame_after_ring_reset, poll_after_ring_reset     ring_reset
``rst_n`` at its minimum length                     core_minimum_length, reset_credits_spent          core_reset
``ring_rst_n`` at its minimum length                ring_minimum_length, ring_reset_mid_frame         ring_reset
Both at their minimum length together               both_minimum_length, the start of every run       resets
Both in either order                                both_in_order                                     resets
Both from a random state                            random_start                                      random_start
``rst_n`` in each cycle of the handshake            core_reset_in_handshake_write and _read, at       handshake
                                                    0.943 and 4.0 ns; core_reset_in_access
``ring_rst_n`` in each cycle of the handshake       ring_reset_in_handshake_write and _read, at       handshake
                                                    0.943 and 4.0 ns; ring_reset_in_access
Both in each cycle of the handshake                 both_in_access                                    resets
``rst_n`` while the ring passes frames              ring_during_core_reset                            core_reset
An access open across ``rst_n``, traffic after it   access_after_core_reset                           core_reset
``ring_rst_n`` across a waiting release             release_after_abandoned_release,                  ring_reset
                                                    release_cut_at_each_offset
``ring_rst_n`` across a release, next one stalled   release_stall, at 4.0 ns                          ring_stall
==================================================  ================================================  ============

In release 1.1 the counter reads of these cases include MALFORMED. The mixed
traffic of the reset cases carries a one-beat packet after each 16th packet and
an overlong packet after each 32nd, which keeps MALFORMED above zero when a
reset arrives.
A core reset must clear it in core_mid_traffic, reset_mid_beat,
core_minimum_length, both_minimum_length and both_in_order, which read the
counters after the reset, and in orphan_second_beat, which reads it as one.
A ring reset alone must leave it in ring_mid_traffic, and the count left there
is read again after the ring resets of release_after_abandoned_release,
release_cut_at_each_offset and ring_minimum_length. random_start reads it as
zero after the power-up reset from a random state. beat_after_core_reset and
release_stall read it as well, but it is already zero when their resets
arrive. The remaining cases read no counter.

The handshake sweeps step the reset pin in 40 steps, each shorter than either
clock period, from a reset that reaches the logic two ring cycles before the
request rises to one after the handshake has returned to idle. Each write
sweep must see the write both applied and lost. In the ring reset sweeps the
next access follows in the first ring cycle after the reset and must not be
answered by a late acknowledge of the cut one (interface specification,
section 7.5). The older cases core_reset_in_access and ring_reset_in_access
start their reset after the core has taken the access, so they reach only
one side of it.

The random start uses the simulator's own randomization, which sets every
register and every macro word at time 0. The case fails when all register
outputs are zero at time 0, so a run that lost the option cannot pass.

4. Limits
=========

Five control mutants of the ring handshake are not caught by any run. What
each changes at the ports needs a ``clk`` period beyond the ring period of
4.0 ns, which is outside the supported range (interface specification,
section 7.5). The table lists them by their numbers in the draws of release
1.1. Release 1.0 draws the same five, with 103 numbered 102.

======  =======  =========================================================
Mutant  Draw     Change
======  =======  =========================================================
90      default  the request term that holds a stalled release inverted
103     seed 1   a stalled release kept pending after its request falls
98      default  the access address loaded in every core cycle
96      seed 2   the access address loaded in every core cycle except at
                 the capture
92      seed 2   the access data loaded in every core cycle
======  =======  =========================================================

Mutants 90 and 103 act only in the release stall, which the bench reaches at
4.0 ns. The stall keeps the release of an access that a ring reset abandoned,
and the interface specification (section 6) lets such an access be applied
once or not at all, so no check at the ports can require what the stall does.

- 90 delays the stalled release by one core cycle inside the ``clk`` range,
  and the interface specification (section 7.3) lets a release fall on either
  side of a packet accepted while it is open.
- 103 keeps the stalled access pending after a second ring reset has dropped
  its request. It is then applied only if a third access raises the request
  again before the first release is applied, and the core then applies the
  abandoned access in place of the third.

For either mutant to differ at the ports, a second ring reset and a third
access must fall inside the wait of the first release. A release is applied
at most 7 core edges after it is raised (interface specification, section
12), and each ring reset with the access after it takes at least four ring
cycles, so this takes a core period far beyond the range.

Mutants 98, 96 and 92 change when the core copies the request registers. The
request registers change only after the core has seen the request low, and a
ring reset holds the request low for at least four ring cycles. They are
written together with the request, at least two core edges before the
capture, because the request passes a two-flop synchronizer. The copy that
the core uses is therefore the same in every case unless the core period is
longer than four ring cycles.

5. The 870 ps grade
===================

The grade runs the bench of release 1.3 unchanged, each run at
``+period_ns=0.870`` unless it sets its own period (``design_fast.json``).
Eleven of the twelve runs pass. The counters run fails in two cases,
``clear_with_rule_errors`` and ``saturated_clear_meets_set``, on the RTL of
release 1.3 as on the grade's. Both sweep a ring write across packets, and
the model bounds where such a write lands by windows fixed in core cycles,
which the 4.0 ns ring clock outlasts at 870 ps. The same run passes at 943
ps. The bench is locked for the grade, so the run stays failing and stands
in ``signoff/pending``. Coverage and the mutant draws, which need every run
to pass, are measured with that run alone at 943 ps
(``signoff/agg_slice_fast_function.toml``). Three survivors of those draws
are new against release 1.3 (runs/mutant_draws.rst, section 6): the credit
select of bit 7 of the count, which no reachable count sets, and two carry
terms of single adder lanes, which the random run caught at 943 ps and no run
catches at 870 ps.

6. Releases 1.4 and 2.1
=======================

Releases 1.4 and 2.1 run the bench of release 1.3 with one more case,
``core_reset_read_poll_straddle``, in the run of ``+seed=6``
(``eco/handshake/handshake_tb.patch``). The case checks that a poll never
returns a value that the register did not hold when a core reset cuts the
handshake of a read short (interface specification, sections 7.4 and 9.3).

Each try writes the register and the last read's data, reads the register
with six polls behind the read, and drops ``rst_n`` for three ``clk`` cycles at
a chosen offset from the read's decision. The offsets run from two ``clk``
cycles before the decision to twelve after it, which covers every reset that
cuts the acknowledge to less than two ring cycles at 943 ps, 870 ps and 4.0 ns.
The polls follow the read after zero, one or two idle words, so that over the
three phases a poll's first body word meets every ring edge from two to 19
cycles after the decision. Each offset is tried with old data 0xAB12 and a
register of 0x0000, and the other way round. Every IDLE poll must return the
register's value before the reset or zero. At least one try must close the
handshake earlier than a read without a reset does, which shows that the
sweep reaches the cut.

On the RTL of releases 1.3 and 2.0 the case fails at 943 ps (``read of 45
returned ab00, expected one of 0000``, at reset offsets 1 to 5), at 870 ps
and at 4.0 ns. With the handshake patch it passes at all three periods. At
870 ps the counters run fails as in release 2.0 (section 5), so coverage and
the mutant draws of release 2.1 are measured with that run at 943 ps
(``signoff/agg_slice_2_1_function.toml``).
