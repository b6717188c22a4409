.. ============================================================================
.. interface.rst    ports, fields, registers and rules of agg_slice
.. ============================================================================

=====================================
agg_slice interface specification
=====================================

1. Function
===========

``agg_slice`` sums gradient chunks from up to 32 workers. A chunk is 32 signed
32-bit values (lanes) carried in one packet of two 512-bit beats. A header on
the first beat names the job, the slot, the shadow version and the worker. The
slice keeps 128 slots, each as two copies (version 0 and 1). A copy holds a
1,024-bit row of running sums, a 32-bit worker bitmap B, a complete flag C, a
saturated flag S and a stale flag. A stale copy is empty.

When every worker of the job has contributed to a copy, the slice sends the
row once to the job's multicast group. A worker that retransmits to a finished
copy gets the row back by unicast. One packet is accepted every two cycles,
sustained, including back-to-back packets to one copy.

This document gives what is seen at the ports and registers. Everything that a
testbench needs in order to check the slice is stated here once.

2. Ports
========

All ports except the ring ports are synchronous to ``clk``. The ring ports are
synchronous to ``ring_clk``, which is asynchronous to ``clk``. The table lists
every port.

=================  =====  =====  ===============================================
Port               Dir    Width  Description
=================  =====  =====  ===============================================
clk                in     1      core clock, 943 ps (1.06 GHz grade) or 870 ps
                                 (1.15 GHz grade)
rst_n              in     1      core reset, active low, asynchronous pin
in_valid           in     1      ingress beat valid
in_ready           out    1      ingress beat ready
in_data            in     512    ingress beat
in_last            in     1      last beat of a packet
in_header          in     64     packet header, read on the first beat
out_valid          out    1      egress beat valid
out_data           out    512    egress beat
out_last           out    1      last beat of a result
out_desc           out    64     result descriptor, on both beats
out_credit         in     1      one egress credit returned
ring_clk           in     1      register ring clock, 4.0 ns
ring_rst_n         in     1      ring reset, active low, asynchronous pin
ring_in            in     16     ring word from the previous node
ring_out           out    16     ring word to the next node
scan_mode          in     1      test mode, 0 in functional operation
scan_en            in     1      scan shift enable, 0 in functional operation
scan_in            in     8      scan chain inputs
scan_out           out    8      scan chain outputs
=================  =====  =====  ===============================================

A port is sampled and driven on the rising edge of its clock. Every output is
driven from a register. ``out_data``, ``out_last`` and ``out_desc`` are zero in
every cycle in which ``out_valid`` is low.

3. Ingress
==========

3.1 Beats and packets
---------------------

A beat is transferred at a rising edge of ``clk`` at which ``in_valid`` and
``in_ready`` are both high. A packet is exactly two beats, and ``in_last`` is
high on the second. Lane i of the chunk is ``in_data[32i+31:32i]`` of the first
beat for i from 0 to 15, and ``in_data[32(i-16)+31:32(i-16)]`` of the second
beat for i from 16 to 31. Lanes are two's complement.

``in_ready`` does not depend on ``in_valid`` in the same cycle. The parser may
present a beat before ``in_ready`` is high and may hold or withdraw it.

3.2 Header
----------

``in_header`` is read on the first beat of a packet and ignored on the second.
The table gives its fields.

=======  ========  ========================================================
Bits     Field     Meaning
=======  ========  ========================================================
3:0      job       job index, 0 to 15
10:4     slot      slot index, 0 to 127
11       version   shadow copy of the slot, 0 or 1
16:12    worker    worker ID w, 0 to 31
63:17    reserved  ignored
=======  ========  ========================================================

3.3 Acceptance
--------------

``in_ready`` is high for a first beat exactly while all of the following hold:

- the core is out of reset (section 9);
- at least two egress credits are free of reservation (section 5.2);
- no slot release is waiting for a packet slot (section 7.3).

Accepting a first beat reserves two egress credits. The slice reads and writes
its memories on alternate cycles, so it accepts a second beat only on every
other cycle. When a first beat is accepted on the wrong phase, ``in_ready`` is
low for exactly one cycle before the second beat. While a second beat is
awaited, ``in_ready`` is high on every cycle of the second-beat phase and low
on the others. Back-to-back packets on consecutive cycles are then accepted at
one packet every two cycles without a gap.

3.4 Malformed packets
---------------------

A first beat with ``in_last`` high is a one-beat packet. A second beat with
``in_last`` low starts an overlong packet, and every following beat up to and
including the next beat with ``in_last`` high belongs to it. ``in_ready`` stays
high for those beats. A malformed packet is dropped, and ERRORS and MALFORMED
each count it once. Its two credits are freed at the edge at which it is
counted (section 8.1). It changes no slot.

4. Slot rules
=============

4.1 Packet processing
---------------------

The slice processes packets one at a time in the order of their second beats.
Each packet is checked against the job table entry of its job (section 8.3),
read when its second beat is accepted. Let n be the job's worker count, B the
copy's bitmap and C its complete flag. The first matching row of the table
decides what the packet does.

===  ====================================  ======================================================  ================  ===========
No.  Condition                             Change to copy (slot, version)                          Result            Counter
===  ====================================  ======================================================  ================  ===========
1    job disabled, or w >= n               none                                                    dropped           ERRORS
2    copy stale                            B = {w}, row = payload, S = 0, C = (n = 1),             multicast if C    MULTICASTS
                                           stale cleared                                                             if C
3    w in B and C set                      none                                                    unicast to w      UNICASTS
4    w in B and C clear                    none                                                    dropped           DUPLICATES
5    w not in B and C set                  none                                                    dropped           ERRORS
6    w not in B and C clear                B gains w, each lane of row = sat(row + payload),       multicast if C    MULTICASTS
                                           S = S or any lane saturated, C = (popcount(B) = n)                        if C
===  ====================================  ======================================================  ================  ===========

PACKETS counts every packet that is not malformed, whatever its row.

sat(x) clamps x to the range -2^31 to 2^31-1. A lane saturates when its exact
sum lies outside that range.

4.2 Completion and the shadow copy
----------------------------------

When copy (s, v) becomes complete (rows 2 and 6 with C set), copy (s, not v) is
marked stale. The complete copy keeps its row, B, C and S until it is marked
stale in turn, so that late retransmissions can be answered (row 3).

4.3 Results
-----------

A multicast result carries the copy's row after the packet. A unicast result
carries the stored row of the copy, unchanged. Results leave in the order of
the packets that caused them, each four cycles after the packet's second beat
(section 10).

4.4 Network assumption
----------------------

The slot protocol relies on two rules of the workers and the network:

- A worker sends to version not v of a slot only after it has received the
  result of version v.
- The network delivers or drops every packet within one round trip, so that
  when a worker next sends to version v, none of its own chunks to version v
  and no earlier result of version v to it is still in the network.

The descriptor carries the version but no round number. If a delayed chunk
breaks the second rule and reaches (s, v) after (s, v) was marked stale, row 2
applies: it opens a new round with the chunk's old payload, and that round's
sum is wrong. A delayed duplicate of an old result is taken by its worker as
the result of the current round. The slice cannot detect either case.

5. Egress
=========

5.1 Results
-----------

A result is two beats on consecutive cycles with ``out_valid`` high. The first
beat carries lanes 0 to 15 and the second lanes 16 to 31, placed as on ingress,
and ``out_last`` is high on the second. ``out_desc`` carries the same value on
both beats. The traffic manager cannot stall a beat. The table gives the
descriptor fields.

=======  ===========  ===========================================================
Bits     Field        Meaning
=======  ===========  ===========================================================
0        kind         0 multicast, 1 unicast
16:1     destination  multicast: the job's group; unicast: worker ID in bits 5:1,
                      bits 16:6 zero
20:17    job          job index
27:21    slot         slot index
28       version      shadow copy
29       saturated    S of the copy after the packet
63:30    reserved     zero
=======  ===========  ===========================================================

5.2 Credits
-----------

The slice holds a count of egress credits, one credit per beat. After reset the
count equals the top parameter ``EGRESS_CREDITS`` (16 by default), which is the
traffic manager's buffer depth for this port. Accepting a first beat takes two
credits. A packet that gives no result (dropped or malformed) returns its two
credits inside the slice. Each cycle with ``out_credit`` high returns one
credit. A reservation, a return inside the slice and an ``out_credit`` pulse in
the same cycle all take effect. The traffic manager never returns more credits
than it was given. A result therefore never waits, and the slice has no egress
buffer.

5.3 Minimum grant for full rate
-------------------------------

Let L be the number of cycles from the edge that transfers an egress beat to
the edge at which the traffic manager returns its credit (L >= 1). The slice
decides ``in_ready`` one cycle ahead from the count after the previous edge. A
packet's credits are reserved at its first beat (edge -1 in section 10), and a
result's credits come back at edges 5 + L and 6 + L. With one packet every two
cycles, the credits still held when a new first beat is decided number L + 6,
so full rate needs a grant of at least L + 8 credits when every packet gives a
result. When no packet gives a result the credits come back at edge 3, and 6
credits are enough. The default of 16 sustains full rate for L up to 8.

6. Where requests meet
======================

The table gives the outcome wherever two requests can meet on one address or
resource.

================================================  ===============================================================
Requests                                          Outcome
================================================  ===============================================================
packets to one copy, back to back                 each sees the row, B, C and S left by every earlier packet;
                                                  no packet is stalled
packet to (s, v) just after (s, not v) completes  sees (s, v) stale (row 2)
release and a packet on one slot                  the release falls between two packets (section 7.3)
ring write to the job table during traffic        takes effect between two packets: packets whose second beat is
                                                  accepted before the core applies it see the old entry
credit return during a reservation                both apply in the same cycle (section 5.2)
two ring frames for one slice                     the second is refused with BUSY while the first access is open
                                                  (section 7.4)
core reset during a register access               applied before the reset, after it, or both; the reset
                                                  clears what was written before it (section 9.1)
ring reset during a register access               the access is abandoned; it is applied once or not at all.
                                                  If it is applied, that is by the third ``clk`` edge after
                                                  edge 0 of section 7.5, and a release lands within 7 edges
                                                  after that
CONTROL bit 0 and a saturated result              the clear wins at a shared edge, and the result's second
                                                  beat sets SATURATED again (section 8.4)
================================================  ===============================================================

7. Register ring
================

7.1 Words
---------

The ring carries one 16-bit word per ``ring_clk`` cycle. Bits 15:14 give the
word's type, so a node can find the start of a frame in any word stream. The
table gives the types.

==========  ===========  ====================================================
Bits 15:14  Type         Use
==========  ===========  ====================================================
00          idle         no frame; a node in reset sends 16'h0000
11          header       first word of a frame
01          body         second or third word of a frame
10          reserved     treated as idle
==========  ===========  ====================================================

7.2 Frames
----------

A frame is a header followed by two body words on consecutive cycles. The
table gives the fields.

=======  ==========  =======  ================================================
Word     Bits        Field    Meaning
=======  ==========  =======  ================================================
header   13:10       hop      number of nodes to pass before the target
header   9:8         op       0 poll, 1 write, 2 read, 3 reserved (as poll)
header   7:0         address  register address
body 1   13:8        zero
body 1   7:0         data     data bits 15:8
body 2   13:12       status   0 when sent; set by the target
body 2   11:8        zero
body 2   7:0         data     data bits 7:0
=======  ==========  =======  ================================================

Each node forwards every word to ``ring_out`` one ``ring_clk`` cycle after it
arrives on ``ring_in``. A node decrements the hop field of every header that it
forwards, modulo 16. A node is the target of a frame whose header arrives with
hop 0 and whose second body word arrives with status 0. The target writes the
status, and for a poll also the data fields. The high data byte passes one
word before the status that decides the target, so a node writes it on every
poll whose header arrived with hop 0. Every other field, and every idle or
reserved word, passes unchanged.

A frame is abandoned when an idle, reserved or header word arrives before its
second body word. An abandoned frame has no effect. Body words outside a frame
are forwarded and otherwise ignored.

7.3 Register access
-------------------

A write or read is carried out by the core side of the slice, in the ``clk``
domain, through a four-phase request and acknowledge handshake with two-flop
synchronizers. The access is open from the target's decision until the
handshake has returned to idle, and at least for the ``ring_clk`` cycle after
the ring side sees the acknowledge and drops the request, at whose start a
read's data is taken. An access is open for at most 5 ``ring_clk`` cycles plus
7 ``clk`` cycles from the decision, 7 ``clk`` cycles more for a release (14
when it waits for the release of an abandoned access), and the 15-cycle wait
of section 9.1 more after a core reset. A read returns its data through a
later poll.

A write to RELEASE or to CONTROL bit 1 releases slots. The core marks both
copies of the slot (or of every slot) stale between two packets, at a point
with no packet in the read-modify-write pipeline's decision stage. If no such
point comes within a packet slot, ingress holds ``in_ready`` low for first
beats until the release is applied, for at most 7 cycles. Packets accepted
before the write reaches the core come before the release. Packets accepted
after a poll has seen the access complete come after it. A packet accepted in
between may fall on either side.

7.4 Status and retry
--------------------

The target writes one of these status codes into the second body word.

======  ========  ======================================================
Code    Name      Meaning
======  ========  ======================================================
1       ACCEPTED  a write or read was taken and is now open
2       BUSY      an earlier access is still open; this frame's
                  command was ignored, and a poll's data is undefined
3       IDLE      poll with no access open; data is the last read's
======  ========  ======================================================

A frame that comes back with status 0 found no target. Software sends a write
or read, and repeats it until it comes back ACCEPTED. To read, it then polls
until the poll comes back IDLE, and takes the data of that poll. Software
never needs a fixed gap between frames.

7.5 Core clock range
--------------------

The handshake fixes no ratio between the two clocks, so the core can run
slower than specified, as at bring-up and in test. The slice works with a
``clk`` period from 943 ps up to the ``ring_clk`` period of 4.0 ns in the
1.06 GHz grade, and from 870 ps up to 4.0 ns in the 1.15 GHz grade.

The slow end is set by an access that a ring reset abandons. Counting the
first ring edge in reset as edge 0, the acknowledge of that access can still
be high until the third ``clk`` edge after edge 0: one ``clk`` edge samples
the fallen request, the next passes it through the request synchronizer, and
the third clears the acknowledge. A ring reset of minimum length (section 9.3)
holds the node in reset for at least two ring edges, so a frame sent right
after it is decided at edge 4. The target decides it on the acknowledge
sampled at edge 2 and takes the acknowledge sampled at edge 3 as the answer to
the new access. A late acknowledge must therefore be low by edge 3, which
holds while three ``clk`` cycles are no longer than three ``ring_clk`` cycles.
With a slower core a late acknowledge can complete the new access, which
software then takes as done although the core never applied it.

8. Registers
============

8.1 Map
-------

Registers are 16 bits wide at 8-bit addresses. Unmapped addresses read zero and
ignore writes. Counters count up, stop at 16'hFFFF and are cleared by CONTROL
bit 0. A clear and an event in the same cycle leave the counter at zero. Two
errors in one cycle count two in ERRORS. The table gives the map of release
1.3.

=========  ==========  ======  =====================================================
Address    Name        Access  Fields
=========  ==========  ======  =====================================================
0x00       INFO        RO      3:0 RMW_DEPTH, 15:8 EGRESS_CREDITS
0x01       CONTROL     WO      0 clear counters and SATURATED, 1 release every
                               slot; reads zero
0x02       RELEASE     WO      6:0 slot to release; reads zero
0x03       STATUS      RO      7:0 egress credits free of reservation,
                               8 a release is waiting, 9 SATURATED (section 8.4)
0x04       PACKETS     RO      packets processed (section 4.1)
0x05       ERRORS      RO      packets dropped as errors, malformed packets included
0x06       DUPLICATES  RO      packets dropped as duplicates
0x07       MULTICASTS  RO      multicast results
0x08       UNICASTS    RO      unicast results
0x09       MALFORMED   RO      malformed packets (section 3.4)
0x40+2j    JOB_CONFIG  RW      job j: 0 enable, 12:8 workers minus one (n - 1)
0x41+2j    JOB_GROUP   RW      job j: 15:0 multicast group
=========  ==========  ======  =====================================================

Bits not listed read zero. A core reset clears the job table, the counters and
SATURATED.

ERRORS counts malformed packets together with the packets that rows 1 and 5
of the slot rules drop (section 4.1). MALFORMED counts malformed packets only,
so software can tell a parser fault from a job set-up fault. Both count a
malformed packet in the same cycle: a one-beat packet at the edge after its
beat is accepted, and an overlong packet at the edge after its second beat is
accepted. Two malformed packets can therefore be counted in consecutive cycles.
A two-beat packet is counted at edge 4 of section 10.

8.2 Software rules
------------------

Software may clear a job's enable at any time. To start, restart or change a
job, it clears the enable, releases the job's slots, writes n and the group,
and then sets the enable. While the job is disabled, packets to it are dropped
and counted as errors, so a retransmission that arrives during the change
cannot leave data in a released copy. A slot is given to another job only after
it has been released. The enable is set only once no chunk or result of the
old job can still arrive (section 4.4). Otherwise an old chunk that arrives
after the enable opens a released copy in the new job.

8.3 Job table
-------------

A packet reads its job's entry once, when its second beat is accepted, and
keeps the enable, n and group that it read.

8.4 Saturation flag
-------------------

SATURATED (STATUS bit 9) is set when a result with the saturated field S set
(section 5.1) has left the slice since the bit was last cleared. Software
reads it to learn whether a lane of any round sent since then saturated. The
bit exists from release 1.3. In releases 1.0 to 1.2 STATUS bit 9 reads zero.

A result with S set sets SATURATED at the rising edge of ``clk`` that ends the
cycle in which its first beat is on the port (edge 5 in section 10). A register
read applied after that edge reads it set. The second beat sets it again at
edge 6. Results with S clear, dropped packets and malformed packets leave it as
it is. The bit stays set until one of the following clears it:

- a write of CONTROL with bit 0 set, at the edge at which the core applies the
  write, the same edge at which the counters clear;
- a core reset, at the fourth rising edge of ``clk`` after ``rst_n`` falls,
  when the logic behind the outputs is reset (section 9.1).

A ring reset alone leaves SATURATED as it is. A clear and a set at the same
edge leave the bit clear. Because both beats of a result set it, a clear at
edge 5 of a result with S set is undone at edge 6, and only a clear at edge 6
or later leaves the bit clear.

9. Resets
=========

9.1 Core reset
--------------

``rst_n`` is asynchronous at the pin and is synchronized to ``clk`` on both
edges. At the third rising edge of ``clk`` after the pin falls, ``in_ready``
and ``out_valid`` go low and every other output register of the core clears.
At the fourth edge the logic behind them is reset, so no beat is accepted or
sent while the core is in reset. After the pin rises, the logic runs again from
the fourth rising edge, and ``in_ready`` can be high from that edge on. A core
reset alone:

- empties the read-modify-write pipeline and drops a result between its beats;
- marks every copy stale;
- reloads the egress credit count with ``EGRESS_CREDITS``;
- clears the job table, the counters and SATURATED;
- resets the core side of the register handshake.

An access that is open when the core reset arrives is applied before the reset,
after it, or both. The ring cannot tell these apart, and the reset clears a job
table entry written before it, so software reprograms the job table after every
core reset. After the reset ends the core side waits 15 cycles before it takes
an access, so that read data cannot change while the ring may still sample it.

The traffic manager's port for this slice is reset by the same ``rst_n``. It
drops a partial result and every beat that it holds for the slice, and returns
no credit for a beat sent before the reset. The ring goes on passing frames
during a core reset.

9.2 Ring reset
--------------

``ring_rst_n`` is synchronized to ``ring_clk`` in the same way, with the same
edge counts. A ring reset alone sends idle words on ``ring_out`` from one cycle
before the node is reset, abandons the frame in progress and the open register
access, and leaves the core and its traffic running. The last read's data is
cleared, so a poll after a ring reset returns IDLE with data zero. Words that
arrive while the node is in reset are dropped.

9.3 Minimum length
------------------

Every register is reset in one edge, so a reset needs only to be seen by its
synchronizer. A pin must be low across at least two rising edges of its clock,
setup and hold met, for one clean sample. The minimum length of each reset is
therefore three cycles of its own clock with that clock running. For ``rst_n``
this is 2.83 ns at 943 ps, 2.61 ns at 870 ps and up to 12 ns at the 4.0 ns end
of the range of section 7.5. For ``ring_rst_n`` it is 12 ns. Both resets may be
asserted together or in any order.

The handshake needs no longer reset. Its synchronizers are not reset and
follow the other side within two cycles of their clock. A core reset can clear
the acknowledge less than one ``ring_clk`` cycle after it rose, so that the
synchronized acknowledge is high for one cycle only. The ring side therefore
keeps the access open for the cycle after it takes the read data, and a poll
that straddles that edge comes back BUSY.

9.4 In shift mode
-----------------

With ``scan_mode`` high both synchronized resets are held inactive, so the
reset pins do not disturb scan shift.

10. Timing of one packet
========================

Edge 0 is the rising edge of ``clk`` that accepts a packet's second beat. The
table gives the edges at which a packet is seen at the ports.

=====  =================================================================
Edge   Event
=====  =================================================================
-1     first beat accepted, two credits reserved
0      second beat accepted; job table read
3      decision; credits of a packet without a result freed
4      first result beat driven (``out_valid`` high after this edge)
5      first result beat transferred; second beat driven
6      second result beat transferred
=====  =================================================================

The latency from the edge that transfers the second ingress beat to the edge
that transfers the first egress beat is 5 cycles. The limit is 10.

11. Test mode
=============

With ``scan_mode`` high, ``ring_clk`` is replaced by ``clk`` inside the slice,
and both resets are held inactive. With ``scan_en`` also high, eight scan chains
shift from ``scan_in[i]`` to ``scan_out[i]`` at 100 MHz. Every register is in a
chain except the three registers of each reset synchronizer, whose first stage
samples an asynchronous pin. The two stages of a clock-domain synchronizer are
adjacent in their chain. Chains are balanced within 10%. The scan flops of the
kit have only an inverted output, so each stage inverts the shifted data.
``scan_out`` is undefined in functional operation.

``scan_mode`` changes only while ``clk`` and ``ring_clk`` are both low, because
both clocks meet in one cell of the clock mux and a change with either clock
high can make a clock edge. Every register keeps its state across the change.

12. Protocol models
===================

Two Murphi models check the slot rules before and beside the RTL. ``make
model`` runs them with rumur outside CI, each configuration in under five
minutes. The table gives the configurations that must pass.

==========================  ==========================================================  ===========
Model                       Size                                                        States
==========================  ==========================================================  ===========
slot protocol               one slot, both copies, 3 workers, 3 rounds, one job         1,248,183
                            restart, 2 losses, 1 duplicate
slot protocol, 2 workers    4 chunks in flight, 3 losses, 2 duplicates                  540,169
pipeline, RMW_DEPTH 3       one slot, two payload tags per worker                       3,638,641
pipeline, RMW_DEPTH 2       one slot                                                    739,431
pipeline, RMW_DEPTH 4       one slot, one payload tag                                   1,513,452
pipeline, two slots         RMW_DEPTH 2, one payload tag, both release commands         9,584,656
==========================  ==========================================================  ===========

The message model checks that every result that a worker takes for round r
holds exactly the chunks of round r, each once, that no state receives a
message that it does not expect, and that every round can still complete after
losses. The pipeline model runs cycle by cycle with the edges of section 10 and
checks that every packet's operand row, B, C and stale flag equal those of a
model that handles one packet at a time.

The models decided these points, which the sections above now state:

- the network rule of section 4.4 covers results as well as chunks, because
  the descriptor carries no round number;
- the enable of a changed job is set only once the old job's packets are gone
  (section 8.2);
- the stale flag is sampled at edge 2 and takes precedence over the bypass,
  and the bypass takes the youngest older packet to the same copy;
- the oldest bypass source is read in the cycle after its write edge, so its
  row is held until that cycle ends;
- a release is applied at most 7 edges after it is raised.

Each of these configurations must fail, and does: a chunk delayed past the
network rule (wrong sum), a duplicated old result (taken as the current one),
a restart without a release, an enable set while an old chunk is in flight,
the bypass ahead of the stale flag, the stale flag sampled at edge 1, a
pipeline without the oldest bypass source, and two liveness faults without
retransmission. Each is also a testbench case.

The models leave out saturation and the S flag, the counters, credits and
egress timing, malformed packets, resets and the ring. The message model covers
one slot and one job and handles each packet at once. Two slots are checked
only at RMW_DEPTH 2, and the RMW_DEPTH 4 and two-slot runs use one payload tag,
so two rows with the same B and C could be confused there without being seen.

13. Change history
==================

The table lists the releases of this specification.

=======  ==================================================================
Release  Change
=======  ==================================================================
1.0      first release
1.1      register MALFORMED at address 0x09 (section 8.1), which counts
         malformed packets alone; in release 1.0 address 0x09 is unmapped
         and reads zero. Ports, memories, clocks and every other register
         are unchanged.
1.3      STATUS bit 9 SATURATED (section 8.4), set by a result with S set
         and cleared by CONTROL bit 0 and by a core reset; in releases 1.0
         to 1.2 the bit reads zero. Ports, memories, clocks and every other
         register are unchanged.
2.0      the 1.15 GHz grade, with the function, ports and registers of
         release 1.3, closed at a ``clk`` period of 870 ps. Nothing seen at
         the ports changes.
1.4      the 1.06 GHz grade with the register handshake of section 9.3: an
         access stays open for one ``ring_clk`` cycle after the ring side
         takes the read data. In releases 1.0 to 2.0 a poll that straddled
         that edge after a core reset could come back IDLE with the high
         byte of the previous read data. Nothing else changes.
2.1      the 1.15 GHz grade with the handshake of release 1.4. Nothing else
         changes.
=======  ==================================================================
