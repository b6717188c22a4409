.. ============================================================================
.. design_review.rst    faults found in the plan and their fixes
.. ============================================================================

========================
agg_slice design review
========================

1. Findings
===========

The plan was checked against the requirements for ordinary operation, limits,
errors, mode changes and budgets before design work started. The table gives
every fault that was found, with its failing case, its severity, the fix and
the test or run that covers it. A serious fault gives wrong sums, a hung port
or a block that cannot be integrated. A minor one costs rate, area or margin.
Every bench case named in the table passed in the sign-off run of full_1, on
the RTL and on the synthesized and final netlists, and so did the scan flush
and the four-state simulation. Figures that rest on the typical-only FakeRAM
views are marked as estimates.

====  ==============================================  ========  ==============================================  ==========================================
ID    Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ==========================================
R1    Only a core reset could empty a slot. An        serious   A write to RELEASE or to CONTROL bit 1 marks    bench release: reuse_after_release,
      aborted job leaves copy (5, 0) with                       both copies of one slot, or of every slot,      release_other_slot, release_same_slot,
      B = {0, 1}. When slot 5 is given to a new                 stale between two packets. Software releases    lower_workers
      job, its workers 0 and 1 are dropped as                   a slot before it is reused.
      duplicates and the old partial sum ends up
      in the new result.
R2    A core reset with every credit spent cleared    serious   The credit count reloads EGRESS_CREDITS. The    bench core_reset: reset_credits_spent,
      the credit count, so ``in_ready`` never rose              traffic manager's port is reset by the same     reset_between_result_beats
      again. A reset between the two beats of a                 ``rst_n`` and drops a partial result.
      result left it without ``out_last``.
R3    The kit's only flop with an asynchronous        serious   No register has an asynchronous clear. Every    bench core_reset: reset_mid_beat; the scan
      clear has no scan twin, so flops reset that               register resets synchronously from its          flush; the four-state simulation
      way fall out of the scan chains.                          domain's reset synchronizer, and clock-gate
                                                                enables are forced on during reset.
R4    The pair datapath (about 790 um2 at D = 3)      serious   The channels are at least 22 um wide (18 um     run place_1 (channel density); the
      would be 79% to 146% dense in channels of 12              of rows, enough for D = 4 at 60%), and the      floorplan check in CI
      to 16 um, against the 60% placement density.              payload registers sit at their mouths. The
                                                                first placement decides D and the outline.
R5    A bubble of one cycle between packets, or       minor     A second beat is accepted only on a             bench ingress: bubbles, malformed,
      between the beats of one packet, puts a read              write-parity edge, and ``in_ready`` is low      orphan_second_beat
      on the edge where an older packet writes the              for one cycle to realign. Packets are framed
      single-port macros.                                       by ``in_last``, and a malformed packet is
                                                                dropped, its credits freed and an error
                                                                counted.
R6    With 4 credits and no results the rate          minor     The interface specification, section 5.3,       bench credits (L + 8 and L + 7 at L of 1,
      settles at one packet every three cycles,                 states the minimum grant. The default of 16     4 and 8); bench workload
      and no minimum grant was stated.                          meets it.
R7    With the stale flag sampled at edge 1, the      minor     The stale flag is sampled at edge 2 with the    pipeline model; bench slots:
      second of two back-to-back packets to a                   bypass selects, and the operand is chosen in    stale_back_to_back,
      stale copy loses the first chunk. With the                the order stale, bypass, macro data.            drop_on_stale_then_open
      bypass ahead of stale, a packet dropped on a
      stale copy forwards undefined macro data.
R8    Two write-back registers per step of D, one     minor     Each step of D adds one write-back register.    runs place_1 and place_2 (RMW_DEPTH 3
      of which nobody reads (1,058 flops at                                                                     and 4), 1,094 flops per step of D
      D = 3).
R9    Adding 3 mW and 1 mW of macro power on top      minor     Macro power is added only for a shortfall       macro power in the sign-off IR run, run
      of the FakeRAM Liberty, which already gives               that the IR run reports.                        full_1: 3.01 to 3.02 mW each accumulator
      about 3 mW, counts it twice.                                                                              macro and 2.99 mW the state macro from
                                                                                                                the FakeRAM Liberty, so none is added.
                                                                                                                Static IR drop VDD 2.34%, VSS 1.72%
                                                                                                                against 3% (estimates)
R10   The kit's FakeRAM Verilog models OR each        minor     The project keeps one overwrite model of both   bench release: reuse_after_release; the
      write into the word, so a reused copy keeps               macros for its simulations and names it to      four-state simulation
      old bits.                                                 sign-off.
R11   A macro clock offset of 50 ps set at SS is      minor     The offset is designed at FF.                   sign-off timing, run full_1: hold at the
      about 29 ps at FF, where hold at the macro                                                                1,148 macro input pins +16.5 ps at FF
      inputs binds.                                                                                             (+33.1 TT, +63.2 SS), worst hold of the
                                                                                                                block +2.9 ps at FF. Clock report, run
                                                                                                                full_1: macro lead 55.2 ps at FF
                                                                                                                (estimates)
R12   A ring reset during an open register access     minor     The handshake is four-phase on levels, and      bench ring_reset: ring_reset_in_access;
      clears a toggle handshake's reference, and                its address and data registers are not          bench core_reset: core_reset_in_access
      the core sees a phantom request.                          reset.
R13   The rule for disabling a job was circular.      serious   The enable may be cleared at any time. A job    bench release: job_change_order,
      Read as release first, then disable, it lets              is started or changed by clearing the enable,   enable_with_chunk_in_flight,
      a retransmission refill a released copy, so               releasing its slots, writing n and the group    restart_without_release
      a restarted job sums old worker data with                 and setting the enable (interface
      new.                                                      specification, section 8.2).
R14   Register frames back to back (one every         serious   The target writes ACCEPTED, BUSY or IDLE into   bench ring: back_to_back; bench
      three words, 12 ns) overran the four-phase                each frame and ignores a command while an       core_reset: core_reset_in_access
      handshake (over 20 ns). The ring could                    access is open. A read completes through a
      neither stall nor report it, and a core                   later poll (interface specification, section
      reset holds the request open.                             7.4).
R15   Reset assertion gated ``in_ready`` and          serious   Reset assertion is synchronized too. The        bench core_reset: reset_mid_beat,
      ``ring_out`` asynchronously, so the running               handshake output registers clear one cycle      beat_after_core_reset; bench resets
      parser and next ring node could see them                  before the logic behind them is reset
      change inside their setup window.                         (interface specification, section 9).
R16   Nothing marked the start of a ring frame, so    serious   Bits 15:14 of every word give its type (idle,   bench ring_reset: ring_reset_mid_frame;
      after a ring reset in mid-frame a data word               header, body, reserved). A frame is abandoned   bench ring: abandoned_frames
      could be taken as a command.                              on an idle word or a new header (interface
                                                                specification, sections 7.1 and 7.2).
R17   Supply pins along whole M7 straps hide the      serious   Only the end segments of the M7 straps at the   sign-off grid and IR checks, passed in run
      drop along M7 from IR analysis, because                   block edges are supply pins, and the IR         full_1 with the drop fed from the 68 VDD
      without M8 and M9 the chip grid can join the              analysis is fed there. The straps are sized     and 70 VSS pin segments on M7. Track
      block's M7 straps only at the block edges.                from that result within the track limits.       share in CI and in run full_1 (M6 10.8%,
                                                                                                                M7 21.8%)
====  ==============================================  ========  ==============================================  ==========================================

2. Release 1.3
==============

The metal-only fix of release 1.3 (plan, section 13) was checked in the same
way before its nets were routed. The table gives its hazards, with the case
that would fail, the fix and the run that covers it.

====  ==============================================  ========  ==============================================  ==========================================
ID    Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ==========================================
R18   The tapped QN net of ``descriptor[29]`` also    minor     The tap is on the flop's QN net, ahead of the   ``make metal-timing`` (out_desc[29]
      drives ``out_desc[29]``. Its new load and                 port's inverter and buffer, so the port's own   setup slack before and after) and
      wire slow the port, whose output budget is                net keeps its load. The slack is timed before   sign-off's slack and port checks of 1.3
      only 444 ps at SS.                                        routing and after, against release 1.2's.
R19   The spare flop is RVT, the registers LVT.       minor     Every new path is timed with the RVT            ``make metal-timing``; sign-off's slack
      Its clock-to-QN is slower, and a path timed               Liberty, at SS for setup and FF for hold,       check of 1.3 at SS, TT and FF in both
      with the LVT flop would hide a miss.                      before routing and after.                       modes
R20   The new flop joins a scan chain. Its SI         serious   The flop goes between two flops of its own      ``make metal-timing`` in shift mode;
      link could miss hold at FF, and no buffer                 clock leaf, 1.5 um away, so the links are       sign-off's hold check of 1.3 at FF in
      can be added to repair it.                                short and the skew small. Both links are timed  shift mode; the scan flush
                                                                at FF before routing.
R21   A long new wire can break an antenna rule,      minor     The kit's LEF carries no antenna rules, so no   sign-off's antenna check, which finds no
      and no diode can be added.                                rule can be broken or checked. The longest      antenna rule in the kit (not applicable)
                                                                changed net, ``_00082_``, grows from 78 to
                                                                101 um.
====  ==============================================  ========  ==============================================  ==========================================

3. The 870 ps grade
===================

The 870 ps grade of release 2.0 (plan, section 14) was checked against its
budgets and locked limits before its layout was built. The table gives each
fault and hazard of the grade, with the case that would fail, the fix and the
check or run that covers it.

====  ==============================================  ========  ==============================================  ==========================================
ID    Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ==========================================
R23   Sign-off holds the registers on port paths      serious   The grade's clock tree targets a port-register  sign-off's clocks check of agg_slice_fast
      within 5% of the period of the mean clock                 window of about 40 ps at every corner, and      at SS, TT and FF; the clock report's
      arrival, 43.5 ps at 870 ps. Release 1.0's                 port registers take no useful skew. The 45.2    port-register spread
      port_skew figure is 45.2 ps, which would fail             ps of release 1.0 is the shift mode's spread
      at 870 ps.                                                (ring node registers on ``clk``, limit 500 ps
                                                                at 10 ns); its functional spread was 23.2 ps
                                                                at SS.
R24   The inside budget of the ports shrinks by       serious   ``out_credit``, then ``in_valid``, become the   ``make path-classes`` (egress port,
      44 ps for ingress and 37 ps for egress at                 last mux selects of the credit count and        ingress port, credit and framing);
      870 ps. Release 1.0's final database timed at             ``in_ready``. No register is added on a port,   sign-off's port budget checks of
      870 ps fails by 2.9 ps from ``out_credit`` to             because one on ``out_credit`` would raise the   agg_slice_fast at SS; bench runs credits
      ``u_ingress.credits_free[7]``, and                        credits needed for full rate and be seen at     and ingress at 0.870 ns
      ``in_valid`` had the smallest input margin of             the ports.
      release 1.0 (30.7 ps at SS, run full_1).
      Neither path can take useful skew.
R25   The worst add-cycle path of release 1.0,        minor     The add cycle must gain about 52 ps and a       ``make path-classes`` (add cycle);
      +21.5 ps at 943 ps, is at -51.5 ps at 870 ps,             margin, from the RTL changes of the plan,       sign-off's setup slack of agg_slice_fast
      with 832 endpoints failing. ``row_stage``                 section 14.4, and then from Vt. Useful skew is  at SS
      feeds its own operand mux, so the loop through            kept for the ``ram_q`` and select paths.
      the adder starts and ends on one register and
      useful skew gains nothing on it.
R26   A bound on die_area_um2 alone lets a die of     minor     The grade's limits hold die_width_um at 227.6   sign-off's goals die_width_um,
      240 by 155 um (37,200 um2) pass, although the             and die_height_um at 163.9 beside die_area_um2  die_height_um and die_area_um2; the pin
      abstract must drop into the chip floorplan of             at 37,300. The pins are compared with release   comparison of ``make views-fast``
      the 1.06 GHz grade with release 1.0's pins.               1.0's abstract.
R27   Sign-off allows 1.5 times ``cells`` in          minor     The grade's limits set ``cells`` to 64,000, a   sign-off's size check of agg_slice_fast
      synthesized cells. The 1.06 GHz limits set                ceiling of 96,000. The 1.06 GHz limits stay as
      ``cells`` to 96,000, a ceiling of 144,000 and             released, and the plan gives their ceiling as
      three times the estimate of 48,000, where the             144,000.
      plan stated 96,000.
R28   Release 1.0 has 14.5% SLVT cells. Closing 832   minor     Vt comes after the RTL changes and placement,   the slvt-share script on the grade's final
      add-cycle endpoints, each behind a 32-bit                 and only the cells of failing paths are         database
      adder, by Vt swaps alone raises the share                 swapped.
      toward the 35% cap.
R29   Hold does not change with the period, but       minor     The hold plan of release 1.0 carries over, and  sign-off's setup and hold slack of
      setup repair at 870 ps works on paths that                hold is timed at every corner after each setup  agg_slice_fast at SS, TT and FF in both
      carry hold buffers. Release 1.0 met hold by               repair.                                         modes
      +3.1 ps at FF with 2,314 hold buffers, so a
      setup repair that shortens such a path or
      takes out its buffer fails hold at FF.
R30   The macro read takes 240 ps (218 ps plus 10%)   minor     ``ram_q`` stays beside the macro pins in the    ``make path-classes`` (macro read);
      at every corner. Of the 842 ps left after                 channels, and the macro clock pins stay tapped  sign-off's setup slack of agg_slice_fast
      uncertainty, wire and setup to ``ram_q`` get              ahead of the channel registers, with an offset  at SS; the clock report's macro lead at FF
      602 ps and the macro clock offset, 73 ps less             of about 60 ps at FF.
      than at 943 ps. A tree that trims the offset
      to narrow the port-register window takes the
      same time from the read.
R31   Macro power in the IR run scales with           minor     IR analysis carries the scaled macro power,     the IR estimate at placement and
      frequency, to 3.25 mW for each accumulator                added only where the Liberty figure falls       sign-off's IR check of agg_slice_fast; the
      macro and 1.09 mW for the state macro, and the            short. If the drop exceeds 3%, the straps are   track-share script
      cells switch 8% more often. Release 1.0's                 widened within the M6 and M7 track limits.
      static drop was 2.30% on VDD against 3%
      (estimate).
R32   The spares are placed by the flow before the    minor     Every spare input is tied within its own        the spare-distance script (make-up, ties,
      clock tree. A spare flop with a free clock or             cluster before the tree is built, so the tree   40 um); the scan-flush script; the clock
      scan pin would become a sink of the tree or a             and the chains leave the spares out. The spare  report
      link of a chain. An RVT spare flop, as in                 flops are LVT like the design's registers.
      release 1.2, would be slower in a fix at
      870 ps than the LVT register that it stands in
      for.
R33   The locked bench of release 1.3 runs at 943 ps  minor     Every run of the grade that sets no period      the bench runs of agg_slice_fast
      unless a run sets its own period. The grade               carries ``+period_ns=0.870``. The slow-end run
      would then be checked at the other grade's                keeps its 4.0 ns, and the bench, its runs and
      ratio of ``clk`` to ``ring_clk``, and no reset            bars are unchanged.
      or handshake case would run at 870 ps.
R34   The locked bench's counters run fails at 870    minor     The bench is locked and is not changed. The     the bench, coverage and mutant checks of
      ps on the RTL of 1.3 as on the grade's: its               run stays failing and is listed in              agg_slice_fast (open, in
      model bounds a ring write's landing by windows            ``signoff/pending``. Coverage and the mutant    ``signoff/pending``); the same checks of
      fixed in core cycles, and the 4.0 ns ring                 draws need every run to pass, so they are       agg_slice_fast-function, with that run
      clock spans more core cycles at 870 ps.                   measured with that run alone at 943 ps.         at 943 ps (run fast_function3)
      Neither coverage nor the mutant draws can then
      be measured.
R35   With the test inputs free in the flow, as hold  minor     The grade's flow reading leaves the setup of    run fast_0 (the repair stalled at -74.3
      repair needs, the scan enable tree has 494 ps             ``scan_mode`` and ``scan_en`` out of repair.    ps on an SE pin). The scan-enable tree is
      at 870 ps, and setup repair works on SE pins              Sign-off holds both at 0 in the functional      timed by no signed-off mode of release
      that no signed-off mode times at that period.             mode. Release 2.0's shift mode holds them at    2.0 (R40); from release 2.1 by the setup
                                                                1 too, so nothing times ``scan_en``; R40 gives  and hold of shift at every corner
                                                                the fix.
R36   The released gate balance picks a late gate's   serious   The grade's post-tree hook gives a gate whose   runs fast_2 and fast_3 (insertion 353.9
      tap by arrival alone and fed three west-edge              clock driver is over 60 um away the nearest     to 334.3 ps at SS); the clock report;
      gates from a buffer 115 um away. Their 400                gate-tree buffer of the same level, and         sign-off's clocks check of agg_slice_fast
      registers, ingress port registers among them,             repairs timing again.
      stayed 35 ps behind the mean at FF, 42.4 ps
      for the header registers against 43.5 allowed.
R37   ``out_credit`` crosses the die from its east    serious   The count and ``in_ready`` are formed for both  runs fast_1 (-36.3 ps after the tree) and
      pin to the credit count and ``in_ready`` in               values of ``out_credit``, which selects them    fast_2; sign-off's port budget and setup
      the west, and ABC builds eight levels of logic            in one AO22 cell ahead of each register         checks of agg_slice_fast at SS
      behind it whatever the RTL's order, since it              (``agg_late_select``), which synthesis keeps.
      takes every input as arriving at once.
R38   Hold repair on the routed database checks       serious   The grade's ECO stage (``flow/fast/eco.tcl``)   the release run of 2.0: the stage's
      setup before it places a buffer, but reads the            runs release 1.0's stage with a setup margin    final report at SS (-6.6 ps without the
      buffer's new nets from the placement estimate.            of 15 ps for its hold repair, about twice the   margin, +12.6 ps with it); sign-off's
      At commit b6a8cb3 a 114 ps hold buffer on the             miss. Release 1.0's stage is unchanged.         setup and hold of agg_slice_fast
      QN net of an add-cycle register, which feeds
      both a short path and the carry chain, took
      setup at SS from +16.0 to -6.6 ps once routed.
====  ==============================================  ========  ==============================================  ==========================================

4. Releases 1.4 and 2.1
=======================

Releases 1.4 and 2.1 mend the register handshake and time the scan-enable tree
(plan, section 15). The table gives the fault behind each change, with the
case that fails on the released design, the fix and the check that covers it.

====  ==============================================  ========  ==============================================  ==========================================
ID    Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ==========================================
R39   A core reset of minimum length that meets a     serious   The ring side keeps the access open for the     bench case core_reset_read_poll_straddle
      read clears the acknowledge less than one                 ring cycle after it takes the read data (a      (fails on the RTL of 1.3 and 2.0, passes
      ``ring_clk`` cycle after it rose. The ring                flop of request and synchronized acknowledge,   on that of 1.4 and 2.1); sign-off's
      side takes the read data, drops the request               cleared by the ring reset), so the poll that    bench, gate-level and crossing checks of
      and sees the synchronized acknowledge low at              straddles that edge comes back BUSY and the     agg_slice-1.4 and agg_slice_fast-2.1
      one edge, so a poll whose high byte left the              next one IDLE with the new data (interface
      cycle before comes back IDLE with the old                 specification, section 9.3).
      high byte and the new low byte (0xAB00 for
      0x0000, the old poll data being 0xAB12).
R40   The shift mode holds ``scan_en`` at 1 and the   serious   The shift mode holds only ``scan_mode``.        sign-off's setup and hold of shift at SS,
      functional mode at 0, so no signed-off mode               Shift, capture and the scan-enable tree to      TT and FF for agg_slice-1.4 and
      times the change from shift to capture on the             every SE and clock-gate test pin are timed at   agg_slice_fast-2.1; the hand-off shift SDC
      7,900 SE pins and the clock-gate test enables.            the 10 ns test clock, with the 40% port
                                                                budget.
====  ==============================================  ========  ==============================================  ==========================================
