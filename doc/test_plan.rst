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
                                                                      copy, the bypass at every spacing
``+test=ingress +seed=2``                                   0.943     framing, malformed packets, withdrawn
                                                                      beats, phase
``+test=credits +seed=3``                                   0.943     egress credits, STATUS, traffic manager
                                                                      latency
``+test=ring +seed=4``                                      0.943     ring words and frames, hop counts, register
                                                                      map, BUSY and retry, cut frames
``+test=release +seed=5``                                   0.943     slot release and the job change order
``+test=core_reset,ring_reset,resets,handshake +seed=6``    0.943     the reset cases of section 3, except the
                                                                      random start and the stall
``+test=ring_stall,handshake +seed=9 +period_ns=4.0``       4.0       the slow end of the ``clk`` range: the
                                                                      release stall and a reset in each cycle
                                                                      of the handshake
``+test=random_start +seed=10 +verilator+rand+reset+2``     0.943     the power-up reset from a random state
``+test=random +seed=11``                                   0.943     random traffic, accesses and resets
``+test=random +seed=12``                                   0.943     random traffic, accesses and resets
``+test=counters``                                          0.943     counter limits, two errors in one cycle,
                                                                      clear with events
==========================================================  ========  ============================================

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
``ring_rst_n`` across a waiting release             release_after_abandoned_release,                  ring_reset
                                                    release_cut_at_each_offset
``ring_rst_n`` across a release, next one stalled   release_stall, at 4.0 ns                          ring_stall
==================================================  ================================================  ============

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

Two control mutants of the ring handshake are not caught by any run. Both act
only in the release stall, which the bench reaches at 4.0 ns. The stall keeps
the release of an access that a ring reset abandoned, and the interface
specification (section 6) lets such an access be applied once or not at all,
so no check at the ports can require what the stall does.

- 90 inverts the request term that holds a stalled release. Inside the
  ``clk`` range this only delays the stalled release by one core cycle, and
  the interface specification (section 7.3) lets a release fall on either side
  of a packet accepted while it is open. A difference at the ports needs a
  second ring reset and a third access inside the wait of the first release,
  which takes a core period far beyond the range.
- 98 loads the access address in every core cycle instead of at the capture.
  The request registers change only after the core has seen the request low,
  and a ring reset holds the request low for at least four ring cycles, so the
  address that the core uses is the same either way unless the core period is
  longer than that.
