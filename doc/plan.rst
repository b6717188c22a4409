.. ============================================================================
.. plan.rst    design, floorplan and clocking of agg_slice
.. ============================================================================

=======================
agg_slice design plan
=======================

1. Design
=========

``agg_slice`` is the streaming gradient-aggregation slice of one 400G port of
a training-rack Ethernet switch. It sums chunks of 32 signed 32-bit lanes from
up to 32 workers into 128 slots, each kept as two shadow copies, and returns
each finished sum once by multicast. It accepts one packet every two cycles,
sustained, including back-to-back packets to one copy. It is closed as one
flat hardened block on ASAP7 with the metal stack cut to M1 to M7, at 943 ps
(1.06 GHz) at the SS corner (0.63 V, 100 C). Sign-off has one level,
``agg_slice``.

The ports, the slot rules, the results, the register ring and the resets are
those of the interface specification. This plan gives the structure behind
them and derives the sizes and margins of the layout.

2. Units and pipeline
=====================

2.1 Units
---------

The top holds five units and the reset and clock wrappers. The table lists
the instances of the top.

==============  ==================  ==============================================
Instance        Module              Contents
==============  ==================  ==============================================
u_ingress       agg_ingress         ingress registers, header decoder, packet
                                    framing, credit count and ``in_ready``
u_rmw           agg_rmw             macro address and read registers, operand
                                    select with bypass, 32 ``agg_sat_add`` lanes,
                                    write-back registers, eight ``agg_acc_ram``
u_slot_state    agg_slot_state      stale flags, bitmap, popcount and compare
                                    with n, result decision, ``agg_state_ram``
u_result        agg_result          egress registers and descriptor
u_ring          agg_ring            ring node, status and retry, request and
                                    acknowledge handshake, register file, job
                                    table, counters
u_core_reset    agg_reset_sync      core reset synchronizer
u_ring_reset    agg_reset_sync      ring reset synchronizer
u_ring_clock    agg_clock_mux       ring domain clock (``ring_clk_int``)
==============  ==================  ==============================================

Macros, clock gates and synchronizers are reached only through the wrappers
``agg_acc_ram``, ``agg_state_ram``, ``agg_clock_gate`` and ``agg_sync``.

2.2 Parameters
--------------

The top has two parameters. Both are reported in the INFO register.

==============  =======  ========  ===============================================
Parameter       Default  Range     Meaning
==============  =======  ========  ===============================================
RMW_DEPTH       4        2 to 4    packets in flight between macro read and write
EGRESS_CREDITS  16       2 to 255  traffic manager's buffer depth for the port,
                                   in beats
==============  =======  ========  ===============================================

2.3 Packet edges
----------------

Every macro takes one read and one write per packet. A one-bit phase register
toggles every cycle, and all nine macros are read on read-parity edges and
written on write-parity edges. Edge 0 is the edge that accepts a packet's
second beat, and it is always a write-parity edge, because ingress accepts a
second beat only on that parity. The table gives the stages of one packet for
RMW_DEPTH = D.

=======  =======  ==========================================================
Edge     Parity   Stage
=======  =======  ==========================================================
-1       read     first beat and header registered at the west edge, two
                  credits reserved
0        write    second beat registered, header decoded, job table read,
                  macro address {slot, version} registered
1        read     all nine macros read, payload registered at the channel
                  mouths
2        write    macro data registered (``ram_q``), bypass selects and the
                  stale flag registered
3        read     operand select and saturating add, then sum, bitmap, C, S
                  and the decision registered, stale flags updated, credits
                  of a packet without a result freed
4        write    egress beat 0 (lanes 0 to 15) and descriptor registered
5        read     egress beat 1 (lanes 16 to 31) and ``out_last`` registered,
                  write-back register 1 loaded when D >= 3
3 + 2k   read     write-back register k loaded, for k = 1 to D - 2
2D       write    row and state written at {slot, version}
=======  =======  ==========================================================

The write lands 2D - 1 cycles after the read. Every packet writes back the row
that it leaves behind, which is the sum or, for a packet that is dropped or
answered by unicast, the unchanged operand row. The write data comes from the
last write-back register, or from the sum register when D = 2. A slot release
is applied at a read-parity edge at which the edge-3 stage holds no packet, so
it falls between two packets.

2.4 Bypass and stale flag
-------------------------

A packet reads at its edge 1. The packet k places ahead of it writes at edge 2D
- 2k, counted from the younger packet's edge 0, so the macro holds that write
in time only when k >= D. The row and state of the D - 1 packets ahead are
forwarded instead, from the sum register (k = 1) and from write-back register k
- 1 (k = 2 to D - 1). The bypass selects are computed from address compares one
cycle ahead and registered at edge 2, so the add cycle holds only the operand
multiplexer and the adder. The stale flag is sampled at edge 2, after the
edge-3 update of the packet ahead. The operand is chosen in the order stale
(zero), youngest older packet to the same copy, macro data. A packet dropped on
a stale copy therefore leaves the copy stale for the next one.

2.5 Depth
---------

D sets the number of write-back registers and bypass sources and leaves
throughput and latency unchanged. The table gives the depths that are
accepted.

===  ==========  ====================  ========================
D    Write edge  Write-back registers  Bypass sources
===  ==========  ====================  ========================
2    4           0                     sum
3    6           1                     sum, write-back 1
4    8           2                     sum, write-back 1 and 2
===  ==========  ====================  ========================

Each step of D adds one write-back register of row and state (1,024 + 34 =
1,058 bits) and one bypass source. D is set after the first placement from the
channel density (section 5.2), before RTL freeze. Two depths were built, and
the table gives their counts. The placed count is the floorplan check's, which
leaves out the tie cells.

===  ==================  =====  ===========  ============  =======
D    Synthesized cells   Flops  Clock gates  placed_cells  Run
===  ==================  =====  ===========  ============  =======
3    28,355              6,774  40           29,792        place_1
4    33,044              7,868  49           34,258        place_2
===  ==================  =====  ===========  ============  =======

One step of D therefore adds 1,094 flops, 4,689 synthesized cells and 4,466
placed cells (runs place_1 and place_2). The channels stayed between 26% and
33% dense at D = 4 (run place_2), so D is set to 4, the largest accepted
depth.

2.6 Size
--------

The specification estimates the block at about 48,000 placed instances. That
estimate assumed about 8,200 flops at D = 3 and about 2,300 placed cells per
step of D. The design holds 7,868 flops at D = 4 (run place_2), and no
accepted depth reaches the estimate. The planned size is therefore the routed
count at D = 4, 39,038 instances (run full_3). No logic is added to reach a
size.

The count is sign-off's placed_cells: standard cells without taps, fill and
macros, and with the 34 tie cells of the constant descriptor bits. The table
derives it stage by stage from the flow's logs.

================================================  =======  ========  ========
Stage                                             Added    Total     Run
================================================  =======  ========  ========
Detailed placement (7,868 flops)                  \-       34,678    full_3
Scan enable tree built again and repaired         9        34,687    full_3
Clock tree (buffers, inverters, the split copies  1,819    36,506    full_3
of three clock gates and the branch taps)
Gate balance and far clock pin buffers            31       36,537    full_3
Hold repair after the tree                        2,174    38,711    full_3
Setup and slew repair after the tree              35       38,746    full_3
Slew and setup repair at global route             152      38,898    full_3
Hold repair at global route                       136      39,034    full_3
Detailed routing                                  0        39,034    full_3
Hold repair on the routed database                4        39,038    full_3
================================================  =======  ========  ========

Repair adds 2,501 cells (run full_3), of which 2,314 are hold buffers. The
first full run, full_1, routed 42,670 instances with 6,420 hold buffers,
because its scan chains were stitched by location only and its gates were
not balanced (runs full_1 and full_2).

3. Memories
===========

The slice holds nine single-port macros. The table lists them.

======================================  ===============  ==============  ===================================
Instance                                Cell             Size (um)       Contents at {slot, version}
======================================  ===============  ==============  ===================================
u_rmw.u_acc[i].u_ram.u_macro, i = 0..7  fakeram_256x128  16.72 x 84.00   lanes 4i to 4i+3 of the row
u_macro in ``agg_state_ram``            fakeram7_256x34  8.93 x 42.00    B in bits 31:0, C in 32, S in 33
======================================  ===============  ==============  ===================================

The address is ``addr_in[7:0]`` = {slot[6:0], version}. Every write writes a
whole word. The view gives read data (``rd_out``) 218 ps after the clock and
50 ps of setup and hold on every input. Read data is registered at the next
edge and used only there, because it is undefined after a cycle with
``ce_in`` low.

The FakeRAM views have typical timing only, with the same figures at every
corner. Sign-off therefore takes the read delay and the setup and hold
constraints of both macros 10% larger at every corner (240 ps, 55 ps and
55 ps). Every figure that rests on these views is an estimate: the macro
timing margins, the macro power, the IR drop and the timing of the hand-off
Liberty. The kit's Verilog models OR each write into the stored word, so the
project keeps one overwrite model of both macros for its own simulations and
names it to sign-off.

For IR analysis each accumulator macro must draw at least 3 mW and the state
macro at least 1 mW. The FakeRAM Liberty already gives about 3 mW for each
macro at full rate (estimate), so added macro power covers only a shortfall
that the IR run reports.

4. Clocks, resets and modes
===========================

4.1 Modes
---------

The slice has two modes. The table gives their clocks and the static test
inputs. Uncertainty is 28 ps for setup and 8 ps for hold on every clock, and
OCV is 5%.

=======  ======================  ===============================  =====================
Mode     clk                     Ring domain clock                scan_mode, scan_en
=======  ======================  ===============================  =====================
func     943 ps                  ``ring_clk``, 4.0 ns, async      0, 0
shift    10 ns (100 MHz)         ``clk``, through agg_clock_mux   1, free
=======  ======================  ===============================  =====================

The shift mode holds ``scan_mode`` alone, so shift, capture and the
scan-enable tree are all timed at the 10 ns test clock. Releases 1.0 to 2.0
also hold ``scan_en`` at 1 in shift, which leaves that tree untimed in every
mode (section 15.2).

Crossings between ``clk`` and ``ring_clk`` and the paths from the reset pins to
their synchronizers are bounded by one core period (943 ps).

4.2 Resets
----------

No register has an asynchronous set or clear. Each domain's reset pin feeds an
``agg_reset_sync`` of three plain flops that samples it on the domain's clock,
for assertion and release alike. It gives an active-high ``rst_early`` from its
second stage and ``rst`` from its third. The handshake output registers
(``in_ready``, ``out_valid``, ``out_data``, ``out_last``, ``out_desc``,
``ring_out``) clear on either output, and every other register with a reset
clears on ``rst``. The outputs therefore fall at the third edge after the pin
falls, one cycle before the logic behind them is reset. Every clock-gate enable
is forced on during reset so that the synchronous reset reaches gated
registers. ``scan_mode`` holds both resets inactive.

Datapath registers (payload, ``ram_q``, sum and write-back) have no reset,
since only their valid flags need one. The macros are never cleared, because a
core reset marks every copy stale. Every register is reset in one edge, so
each reset needs only one clean sample at its synchronizer. The interface
specification, section 9.3, sets the minimum length at three cycles of the
reset's own clock with that clock running. For ``rst_n`` this is 2.83 ns at
943 ps, 2.61 ns at 870 ps and up to 12 ns at the 4.0 ns end of the core clock
range (interface specification, section 7.5). For ``ring_rst_n`` it is 12 ns.

4.3 Crossings
-------------

The ring domain reaches the core registers through a four-phase request and
acknowledge handshake. Request and acknowledge each pass an ``agg_sync``
(two flops, stages ``stage1`` and ``stage2``, no reset). Address, operation
and write data are held in ring-domain registers that are not reset and change
only while request and acknowledge are both low. Read data is held in a
core-domain register that is not reset and changes only while the request is
high and the acknowledge low. A reset of either side alone therefore leaves
the handshake in a state that the other side can finish.

4.4 Scan and clock gating
-------------------------

Every register is scanned except the three flops of each reset synchronizer,
whose first stage samples an asynchronous pin. In shift mode
``agg_clock_mux`` clocks the ring domain from ``clk``, so the eight chains
shift on one clock without lockup latches. The chains are stitched by location
after global placement and balanced within 10%. Once the clock tree is built,
each chain keeps its flops and is ordered again by clock leaf, so that
neighbours in a chain share a leaf buffer and their shift paths need few hold
buffers. ``scan_en`` is distributed by a tree of its own, built before the
clock tree from groups of at most 24 pins within 30 um and regional levels
above them. In the RTL ``scan_in`` is
unused and ``scan_out`` is tied low, and stitching connects both. Datapath
registers load every second cycle and are gated by ``agg_clock_gate`` (ICGx1,
test enable on ``scan_en``). The platform's default don't-use list holds the
scan flops and clock gates (SDF*, ICG*), and the flow removes both patterns
from it.

5. Floorplan
============

5.1 Outline
-----------

The outline is set from 46% utilization of the synthesized cells and the
macros, at about 1.4 wide to 1 high, and is fixed at RTL freeze. At D = 3 the
macros take 11,611 um2 and the synthesized cells about 5,900 um2 with taps
(estimate). The core is then (11,611 + 5,900) / 0.46 = 38,000 um2, or about
230 um by 165 um. The macros take about 31% of it.

The floorplan hook computes the outline from the synthesized netlist. At
D = 4 it gives the outline below, which is fixed at RTL freeze (section 10).

=====================  ==============================
Item                   Value
=====================  ==============================
Die                    227.56 x 163.89 um (37,295 um2)
Core                   223.24 x 159.57 um (35,622 um2)
Core margin            2.16 um on every side
Aspect ratio (core)    1.40:1
Starting utilization   46% (45.9% after placement)
Macro share of core    33%
=====================  ==============================

5.2 Macro row and channels
--------------------------

The eight accumulator macros stand unrotated in one row along the south edge,
as four facing pairs. Pair j holds macro j, mirrored about its vertical axis so
that its pins face east, and macro j + 4 with its pins facing west. It serves
bits 128j to 128j + 127 of both ingress and egress beats. The channel between
the two macros of a pair holds the pair's ``ram_q``, operand multiplexers,
eight adders, sum and write-back registers, and the payload registers sit at
its north mouth. Pairs run west to east in the order 0 to 3, with the backs of
neighbouring pairs abutting.

A channel at D = 3 holds about 1,280 scan flops and eight adders, about
790 um2 of cells at synthesis (estimate). At the platform's 60% placement
density beside an 84 um macro this needs 790 / (0.6 x 84) = 15.7 um of rows.
D = 4 adds 256 scan flops (about 93 um2) and needs 17.6 um. A channel is
therefore at least 18 um of rows plus the 2 um row keep-out on both macro
faces, 22 um in all, and the row at least 8 x 16.72 + 4 x 22 = 221.8 um wide.
The row spans the core from edge to edge, and the channels take the width
that the outline leaves, about (230 - 133.8) / 4 = 24 um. Where the aspect
ratio would give less than 22 um, the core keeps 22 um channels and grows in
height. The channel density of the first placement is recorded, and it decides
D and the outline before RTL freeze. Channel rows are about 20 um long, so one
tap at each row end is within the kit's 30 um tap distance.

5.3 North band
--------------

The band north of the row is about 79 um high. It holds the ingress registers
along the west edge, the header decoder, the slot-state logic, the job table
and ring node under the ring pins, and the egress registers along the east
edge. The state macro is placed in the north-west of the band, inset from the
west edge to leave room for the ingress registers, and mirrored so that its
pins face east toward the slot-state logic. About 1,000 bus wires cross the
block from west to east (payload to the pairs, results to the east edge). The
band's M4 and the whole height's M6, less the grid, offer about 3,800
horizontal tracks (estimate), so the buses take about a quarter.

5.4 Pins
--------

Pins are placed by script in bit order, each wide bus grouped by pair. The
table gives the pin sides.

=====  ====================================================  =====  ======
Edge   Ports                                                 Pins   Layer
=====  ====================================================  =====  ======
West   ``in_*`` (ingress)                                    579    M4
East   ``out_*`` (egress and ``out_credit``)                 579    M4
North  ``clk``, ``rst_n``, ``ring_*``, ``scan_*``            54     M5
=====  ====================================================  =====  ======

The west and east pins stay within the north band, because the macros block
M1 to M4 beside the row. There they take one M4 track in 2.8. North pins lie
between the M5 straps, and M7 at the north edge is left to the supply pins.

5.5 Power grid
--------------

The grid has M1 and M2 followpins on every row, M5 straps that also connect
to the macros' M4 supply pins, horizontal straps on M6 and vertical straps on
M7. The specification's limits leave at most 15% of M6 tracks and 25% of M7
tracks to the grid, because the buses and the clock trunks need the rest. A
track is counted as taken when a minimum-width wire on it would break the
spacing to a supply wire. Wide wires on M6 and M7 need 72 nm of spacing, so a
strap of width w, centred on a track, blocks every track whose centre lies
less than w / 2 + 88 nm from the strap's centre. The table gives, for each
width that the technology allows, the tracks blocked and the smallest pitch of
a VDD and VSS pair within each limit.

=========  =======  ===================  ===================  ==================
Width      Tracks   M6 pitch at 15%      M7 pitch at 25%      Metal per net, M7
=========  =======  ===================  ===================  ==================
0.160 um   5        4.288 um             2.560 um             6.3%
0.288 um   7        6.016 um             3.584 um             8.0%
0.416 um   9        7.680 um             4.608 um             9.0%
0.544 um   11       9.408 um             5.632 um             9.7%
=========  =======  ===================  ===================  ==================

Wider straps give more metal for the same share of tracks. The kit's stock M6
straps (0.288 um pairs every 5.4 um) block 16.6% of M6 and cannot be used as
they are. The widths and pitches are set from the IR run within these bounds.

The chip grid has no layer above M7, so it can reach the block's M7 straps
only where they end at the north and south edges. The supply pins of the
block are therefore only the end segments of its M7 straps at those two
edges, and the IR analysis is fed there. The drop along each strap is then
part of the result, with its worst point near mid-height, close to the channel
mouths. The specification's IR limit is 3% per rail.

6. Clock tree
=============

The clock enters near the middle of the north edge. Its insertion delay, macro
clock pins included, must be at most 350 ps at every corner. SS binds. The
trunk reaches the farthest channel flops within about 250 um of wire and
shares M6 and M7 with the buses. The flops and clock buffers are LVT.

The macros' inputs need 55 ps of hold (50 ps plus 10%), and their figures do
not improve at FF while the flops do. The macro clock pins are therefore tapped
ahead of the channel registers' branches, so that hold is met by the clock
rather than by delay buffers on about 1,150 macro inputs. The offset is
designed at FF, where it is smallest and hold binds. It must cover 55 ps of
hold and 8 ps of uncertainty less the fastest clock-to-output of a launching
flop, and it is set to at least 50 ps. The same tree gives about 85 ps at SS,
which the address and write-data paths lose and the read path gains. The ring
domain has a small tree of its own near the north pins. If the SDC limits the
clock slew, the slew is measured at every pin of the tree at every corner and
mode.

The tree builder balances each clock gate's subtree on its own. After the
tree, the root of the ungated registers is tapped where their mean meets the
gated registers' mean, and each gate is then brought to the mean arrival of
every register at FF: a late gate takes its clock from an
earlier net of the gate tree, and an early one gets delay buffers ahead of
its clock pin. A register clock pin more than 50 um from its leaf buffer moves
to a nearer leaf of the same gate, or, beyond the 80 um cluster diameter with
no leaf nearer, gets a buffer halfway along its wire. Sign-off limits the slew
at register clock pins to 60 ps at TT.

7. Derived metal stack
======================

A build step copies the installed ASAP7 platform outside the kit and removes
every layer above M7 (M8, M9, Pad), the cuts between them (V7, V8, V9) and
every via and via rule that uses them from the technology LEF, the track
set-up, the RC set-up and the routing layers. It changes nothing else, so the
kit's DRC and LVS decks still apply. Every later step, sign-off and the
abstract LEF use this platform. A check of the routed GDS against the kit's
layer map finds no shape above M7.

8. Sizes and margins
====================

The table derives the main sizes and margins. Figures marked as estimates
come from the plan and will be replaced by the first synthesis and placement.

======================================  ======================================  =============
Item                                    Derivation                              Value
======================================  ======================================  =============
Ingress pin to first register           943 - 28 - 377                          538 ps
``in_ready`` register to pin            943 - 28 - 377                          538 ps
Egress register to pin                  943 - 28 - 471                          444 ps
``out_credit`` pin to register          943 - 28 - 471                          444 ps
Ring ports                              4,000 - 28 - 1,800                      2,172 ps
Scan ports in shift                     10,000 - 28 - 4,000                     5,972 ps
Crossings and reset pins                one core period                         943 ps
Macro read                              218 ps + 10%                            240 ps
Macro read path, wire and setup         943 - 28 - 240 + 85 (tap offset, SS)    760 ps
Address and write data to macros        943 - 28 - 55 - 85                      775 ps
Add cycle                               ``ram_q``, operand mux, saturating      about 500 ps
                                        add (estimate at synthesis)
Bitmap cycle                            bitmap select, popcount, compare with   about 450 ps
                                        n (estimate at synthesis)
Worst path after placement              5% of the period, before routing        -47 ps at most
Clock insertion with macro pins         requirement                             350 ps
Macro clock offset at FF                55 + 8 ps less launch clock-to-output   50 ps or more
Channel rows at 60%                     790 / (0.6 x 84) = 15.7, D = 4: 17.6    18 um
Channel, least                          18 + 2 x 2 keep-out                     22 um
Macro row, least                        8 x 16.72 + 4 x 22                      221.8 um
Channel at 230 um                       (230 - 8 x 16.72) / 4                   24 um
Macro area                              8 x 1,404.5 + 375.1                     11,611 um2
Core area at 46%                        (11,611 + 5,900 estimated) / 0.46       38,000 um2
Outline at 1.4:1                        (38,000 x 1.4) ^ 0.5 wide               230 x 165 um
Flops at D = 4                          synthesis, 1,094 per step of D          7,868
                                        (runs place_1 and place_2)
Scan chain length                       (7,868 - 6 synchronizer flops) / 8      982 to 983
                                        (run full_1)
Placed instances at D = 4               routed count, section 2.6 (run full_3)  39,038
Egress credits for full rate            interface specification, section 5.3    L + 8
                                        (L: credit return latency)
Egress credits, no results              interface specification, section 5.3    6
Minimum ``rst_n`` low                   3 clk cycles, clock running, at 943 ps  2.83 ns
                                        at 870 ps, and at the 4.0 ns end of     2.61 ns,
                                        the core clock range                    12 ns
Minimum ``ring_rst_n`` low              3 x 4.0 ns, clock running               12 ns
Synthesized cell ceiling                1.5 x ``cells`` (96,000), three times   144,000
                                        the specification's estimate of 48,000
======================================  ======================================  =============

9. Sign-off
===========

The block is signed off by the ``signoff`` command in the modes ``func`` and
``shift`` (one SDC each) at the kit's SS, TT and FF corners, against the
specification's limits. The sustained workload run of the testbench gives the
cycles per packet (at most 2.0) and the latency in cycles (at most 10). The
project's own scripts measure what the command does not: utilization and
channel density, clock insertion and skew with macro pins, the SLVT share (at
most 35% of cells), scan flush and chain balance, a four-state reset
simulation, the track share on M6 and M7, and the absence of shapes above M7.

10. RTL freeze
==============

The RTL is frozen at RMW_DEPTH 4 with the outline of section 5.1. The first
full run to GDS (run full_1 in the run records) passed the testbench on the
synthesized and the final netlist, equivalence, the RTL comparison and the
crossing checks, and its misses are all in the layout, so it asked for no RTL
change. From here on the RTL under ``rtl/`` and the flow scripts that build
the frozen database stay as they are. A later functional change is made as an
ECO: a patch in ``eco/`` that make applies to a copy, a script on the routed
database, and a sign-off configuration of its own with the same limits and a
``[frozen]`` table.

11. Release 1.1
===============

11.1 Change
-----------

Release 1.1 adds the read-only register MALFORMED at address 0x09, which
counts malformed packets alone (interface specification, sections 8.1 and 13).
The counter is 16 flops in the core clock domain beside the other counters of
the register file, fed by the same malformed-packet pulse as ERRORS. Its value
joins the register file's read select, so the read data registers change too.
No port, memory, clock or other register changes.

11.2 Sources
------------

Release 1.0 stays buildable from the same checkout, so ``rtl/``, ``tb/``,
``constraints/`` and ``flow/`` keep the sources of release 1.0. The changes of
1.1 are patches in ``eco/`` (``malformed_rtl.patch`` for the RTL and
``malformed_tb.patch`` for the testbench). ``make eco-src`` applies them to a
copy under ``build/eco/src``, and ``eco/design_1_1.json`` names that copy as
the design of 1.1. Both releases therefore exist at every commit, and a
change to a shared file shows in both.

11.3 ECO flow
-------------

Release 1.1 is made by a functional ECO on release 1.0's final database, as
it would be after the layout has been handed over. Release 1.0 has no spare
cells, so new cells go into free sites and every start cell keeps its place.
``make eco`` runs these steps:

1. The patched RTL is synthesized with the settings of release 1.0 (``make
   eco-synth``).
2. Every net of the start database and of the new synthesis gets a simulation
   signature over 65,536 random patterns, from shared values at every
   register, port and macro output. A register, clock gate or macro input
   whose signature differs has changed.
3. The cone of each changed or new register is copied from the new synthesis.
   A net that a start net already carries, by signature or by gate structure,
   is taken from the start, so only missing logic is added. Gates of the
   start that are left without a load are swept.
4. A start net that feeds several new gates feeds them through a tap buffer,
   so that its own driver sees one more pin.
5. New registers become scan flops. Each new cell is placed at the mean of
   the cells that it connects to and legalized with every start cell held.
   Fill and decap cells are taken out for this and come back wherever no new
   cell stands.
6. A new register takes the clock leaf of the nearest start register with the
   same clock source and the scan enable of the nearest scan flop, with at
   most four new pins on one net. The new flops are stitched into one chain
   after the nearest start flop.
7. Slew, load, setup and hold are repaired with every start net and cell
   held, so only new nets change. Start nets keep the extracted parasitics of
   release 1.0.
8. Nets whose pins changed lose their wires and are routed again by
   incremental global and detailed routing. Fill is restored, and the final
   report and GDS stages of the flow follow (``make eco-final``, ``make
   eco-gds``).

A change that signatures would show in fewer than about one pattern in
10,000 can be missed in step 2. Sign-off proves the final netlist equal to
the synthesis of the patched RTL, so such a miss fails the release.

11.4 Size of the change
-----------------------

The synthesis of the patched RTL has 361 cells more than that of release 1.0
in the flow's count (33,405 against 33,044). The bound on the ECO is twice
this delta, taken from sign-off's synth_cells figure of each release. The
ECO adds 267 cells: the 16 scan flops of the counter, 240 gates of the
counter and of the new read-data select, and 11 tap buffers. It removes the
138 gates of the old read-data select, so the block grows by 129 cells, to
39,167 placed cells without fill, decap and taps (run eco11_3).

11.5 Sign-off
-------------

Release 1.1 is signed off by ``signoff/agg_slice_1_1.toml``. It includes the
same locked limits as release 1.0, names the patched RTL and bench as its
design, and takes the synthesis of the patched RTL as the reference of the
equivalence check. Its ``[frozen]`` table compares the final database with
release 1.0's: ports, pin shapes, pin order, outline and placement are kept,
and so is the clock tree, except for the 16 new flops. The 138 removed gates
are listed by name with the reason. Its goals bound cells_moved at 0 and
cells_added at twice the synthesized delta, and record nets_rerouted. The
project's own checks run on the ECO database as for release 1.0, and the
views of 1.1 are compared with those of 1.0 pin by pin.

12. Release 1.2
===============

12.1 Purpose
------------

Release 1.2 is release 1.1 with spare cells, so that a fix after tape-out can
be made in the metal masks alone. Function, ports, clocks, scan chains and
timing are those of release 1.1. The spares are placed by a scripted ECO on
release 1.1's final database, and release 1.1's RTL, constraints and flow
scripts are left as they are.

12.2 Count and make-up
----------------------

The spares are set at about 1.5% of release 1.1's 39,167 placed standard
cells (taps, fill and decap aside). They stand in 40 clusters of one make-up,
13 spares and their own tie-high and tie-low cells, which gives 600 cells, or
1.53%. The spares serve later fixes only and are not part of the design's
size: the block has 39,167 placed cells without them and 39,767 with them,
against the specification's estimate of about 48,000 (section 8).

Every cell is RVT, the Vt of 19,316 of the 39,167 logic cells (LVT 14,186,
SLVT 5,665). The registers of the design are LVT, so a fix that uses a spare
flop must be timed with the RVT flop's delays. The library has no 2:1
multiplexer, so the select is an AO22 with one of the cluster's inverters on
the select. The cluster's make-up is given in the table.

==============  ===================  =====  ===========  ==================================
Function        Cell                 Count  Inputs tied  Use in a fix
==============  ===================  =====  ===========  ==================================
Scan flop       SDFHx1_ASAP7_75t_R   2      low          a missed register or pipeline stage
2-input NAND    NAND2x1_ASAP7_75t_R  2      high         gating, decode
2-input NOR     NOR2x1_ASAP7_75t_R   2      low          gating, decode
Inverter        INVx2_ASAP7_75t_R    2      low          polarity, select complement
AND-OR-invert   AOI21x1_ASAP7_75t_R  1      high         a term added to a condition
OR-AND-invert   OAI21x1_ASAP7_75t_R  1      low          a term added to a condition
XOR             XOR2x1_ASAP7_75t_R   1      low          compare, parity
2:1 select      AO22x1_ASAP7_75t_R   1      high         a source select, with an inverter
Strong buffer   BUFx12f_ASAP7_75t_R  1      low          a long net, a slew repair
Tie-high        TIEHIx1_ASAP7_75t_R  1                   the high inputs of the cluster
Tie-low         TIELOx1_ASAP7_75t_R  1                   the low inputs of the cluster
==============  ===================  =====  ===========  ==================================

A cluster takes 143 sites (7.72 um of row, 2.09 um2) and all 40 take
83.4 um2. Every input is tied, the flops' CLK, SE, SI and D to tie-low, so a
spare flop is not clocked and joins no chain. Outputs are left open. Both
constants stay at hand in every cluster for the inputs that a fix leaves
tied.

12.3 Placement
--------------

The clusters stand where the logic is, in proportion to it. The floorplan is
cut into the north band above the accumulator row, the four channels between
the accumulator macro pairs, and the side of the bitmap macro (cells within
10 um of it). Each region gets clusters in proportion to its logic cells by
largest remainder, and at least one. The table gives the regions of release
1.1 and their clusters.

=======================  ===========  =========  ========
Region                   Logic cells  Registers  Clusters
=======================  ===========  =========  ========
North band               26,649       4,904      27
Channel 0                3,142        795        3
Channel 1                2,672        671        3
Channel 2                2,785        686        3
Channel 3                3,115        806        3
Beside the bitmap macro  804          80         1
Total                    39,167       7,942      40
=======================  ===========  =========  ========

A channel's clusters stand on its middle line, spread evenly over the height
that its registers take. In the other regions the targets are the k-medians
of the logic cells. Where a north-band register is more than 30 um from every
target, the target of its group moves to the point that minimizes the
group's farthest distance, because the medians follow the density and can
leave a sparse corner (the ring node) out. The requirement is that every
placed register of release 1.1 has a complete cluster within 40 um,
Manhattan, from the register to the mean of the cluster's cell centres.

Each cluster then goes to the nearest box of four rows by 5 um, within 8 um
of its target, whose usable free sites are at least 1.6 times the cluster's
width, which keeps it compact and its tie nets short. Sites under fill and
decap cells are free. The tie cells are placed first at the middle of the
box, then the other cells widest first, each at the nearest free place where
its own M2 shapes meet no start wire, at least four of the row's six M2
tracks are clear over its width, and each tied pin has two clear tracks over
it. The tie cells need all six tracks clear to 0.3 um beyond their sides.
These rules follow from the router's misses in runs spare12_1 to spare12_5
(runs/spare12.rst). Every start cell stays where it is. Only the fill under a
spare is removed, the rest of it is filled again, and each row is checked to
be closed from end to end, so every n-well keeps its tap.

12.4 Tie routing
----------------

The 80 tie nets are routed with every start wire held. The router cannot
hold wires of regular nets, so it runs in a scratch session read from the
placed DEF. There every start net becomes a special net whose segments, vias
and patches are special wires, which the router treats as fixed. Global and
detailed routing then route only the tie nets. Their wires are decoded in the
scratch session and encoded again in the placed database, with layers, vias
and pins taken by name. The placed database's own start wires are never
touched, and a comparison of the final DEFs lists any start net whose wiring
changed.

The router does not judge corner spacing against special nets, so each
routing is also checked in a copy of the placed database with the router's
own rule check, in a box 3 um around every cluster. A marker on a tie net
becomes a blockage on its layer, and the tie nets are routed again in a new
session, for four rounds at most (runs spare12_8 to spare12_10).

12.5 Sign-off
-------------

Release 1.2 is signed off by ``signoff/agg_slice_1_2.toml``. It includes the
same locked limits, names the RTL and bench of release 1.1 as its design, and
takes the synthesis of release 1.1's patched RTL as the reference of the
equivalence check. Its ``[frozen]`` table compares the final database with
release 1.1's and keeps ports, pins, pin order, outline, placement, clock
tree, netlist and logic, except the cells and nets named ``spare_*``. Its
goals hold cells_moved at 0, cells_added at exactly 600, and nets_rerouted at
most 80, the number of new tie nets. The project's own checks run on the 1.2
database as for release 1.1, with the cluster distance of section 12.3
measured by ``scripts/spare_distance.tcl``.

13. Release 1.3
===============

13.1 Change
-----------

Release 1.3 adds SATURATED, bit 9 of STATUS (interface specification,
section 8). A result that leaves with its saturated field S at 1 sets the
bit, and CONTROL bit 0 and a core reset clear it, with the clear winning at a
shared edge. The RTL of 1.3 is a patch over 1.1's
(``eco/saturated/saturated_rtl.patch``), and its bench a patch over 1.1's
bench (``eco/saturated/saturated_tb.patch``). The register is written without
an enable, because it must be built from a spare flop with its own
next-state gates, and it takes no clock gate.

The change is made as a metal-only fix on release 1.2's final database, as
it would be made on wafers whose base layers are already processed. Every
cell, its place and the fill stay as in release 1.2, and only wires and vias
change. The fix is the list of connect and disconnect operations in
``eco/saturated_fix.txt``.

13.2 Spares taken
-----------------

The register file's read select and the counters' clear stand in the north
band near (85, 150) um. Cluster spare_24, at (75.8 to 77.7, 141.5 to
142.8) um, is the nearest cluster that holds every cell the fix needs. The
ungated clock leaf ``clknet_leaf_0_clk`` has its buffer 3 um from it, and
the scan neighbours ``u_ring.release_all`` and ``u_ring.release_waiting``
stand 1.5 um away on that same leaf. The fix takes five of the cluster's 13
spares, given in the table.

=====================  ===================  ==========================================
Spare                  Cell                 Role
=====================  ===================  ==========================================
spare_24_sdfh_0        SDFHx1_ASAP7_75t_R   SATURATED, held inverted on QN
spare_24_aoi21_0       AOI21x1_ASAP7_75t_R  next state
spare_24_inv_0         INVx2_ASAP7_75t_R    polarity of the counters' clear
spare_24_oai21_0       OAI21x1_ASAP7_75t_R  read term, STATUS and SATURATED
spare_24_inv_1         INVx2_ASAP7_75t_R    polarity of the read value's bit 9
=====================  ===================  ==========================================

13.3 Logic
----------

The tapped nets were found by evaluating the 1.2 netlist with the kit's
Liberty functions over all 256 access addresses and random register states
(``eco/net_function.py``). The address decode survives as a net of either
polarity. Four single-load nets of the read path take the new term by an OR:
``_23494_``, ``eco_net_23497``, ``eco_net_23498`` and ``_23171_``. The last
feeds a buffer whose 16 other loads make other bits, and ``eco_net_23497``
is routed on M6, so ``_23494_`` is cut. Four existing nets are tapped, given
in the table.

=================  ======================================  ==========================================
Net                Function in release 1.2                 Driver
=================  ======================================  ==========================================
``_00082_``        not ``descriptor[29]``, the QN of the   ``u_result.descriptor[29]``, which drives
                   S field's register                      ``out_desc[29]`` through ``_48598_``
``_23927_``        not (core reset or CONTROL bit 0        AOI21 ``_44334_``, ahead of the BUFx5
                   write), the counters' clear             that feeds the 80 counter flops
``eco_net_23582``  access address is not 0x03              NAND2 ``eco_44738`` of release 1.1's ECO
``_23494_``        read value bit 9 of every register      AND3 ``_43891_``, into input B1 of the
                   but STATUS                              read-data select OA22 ``eco_44653``
=================  ======================================  ==========================================

With the flop holding SATURATED inverted on QN (``saturated_n``), the new
logic is:

- ``counter_clear`` = not ``_23927_`` (spare_24_inv_0);
- ``saturated_next`` = AOI21(``saturated_n``, ``_00082_``, ``counter_clear``),
  which is (SATURATED or S) and not the clear (spare_24_aoi21_0), into the
  flop's D;
- ``read_value9_n`` = not ``_23494_`` (spare_24_inv_1);
- ``read_value9`` = OAI21(``eco_net_23582``, ``saturated_n``,
  ``read_value9_n``), which is ``_23494_`` or (address 0x03 and SATURATED)
  (spare_24_oai21_0), into B1 of ``eco_44653`` in place of ``_23494_``.

The select loads ``read_data[9]`` with B1 or B2 on a read and keeps it
otherwise, so bit 9 of the read data gains SATURATED at address 0x03 and
nowhere else. S is 1 only while a result is on the port, so the flop takes
no ``out_valid``. Sign-off's equivalence check compares the fixed netlist with
the synthesis of the 1.3 RTL.

13.4 Cuts
---------

The fix cuts twelve tied inputs and two existing connections:

- spare_24_sdfh_0 CLK, SE, SI and D from ``spare_24_low``;
- spare_24_aoi21_0 A1, A2 and B from ``spare_24_high``;
- spare_24_oai21_0 A1, A2 and B, spare_24_inv_0 A and spare_24_inv_1 A from
  ``spare_24_low``;
- ``u_ring.release_waiting`` SI from ``_00052_``, the QN of
  ``u_ring.release_all``;
- ``eco_44653`` B1 from ``_23494_``.

Fourteen nets change: the four tapped nets, ``clknet_leaf_0_clk``,
``scan_en_tree_0_237_net``, ``_00052_``, the tie nets ``spare_24_low`` and
``spare_24_high``, and five new nets (``saturated_n``, ``saturated_next``,
``counter_clear``, ``read_value9_n`` and ``read_value9``). This is the bound
on nets_rerouted.

13.5 Clock and scan
-------------------

The flop's CLK joins ``clknet_leaf_0_clk``, an ungated leaf of clk with 40
sinks, and its SE joins ``scan_en_tree_0_237_net`` (16 sinks). The table
gives the leaf's load and arrivals, estimated from placement on the edited
database before routing (``make metal-timing`` with ``METAL_TIMING_ODB``
on ``6_0_metal_edit.odb``).

===========================  ==============  ==============
Figure                       Release 1.2     Before routing
===========================  ==============  ==============
Sinks                        40              41
Pin capacitance              13.5 fF         13.8 fF
Sink arrivals, SS            295.4 to 298.8  295.5 to 299.0
New flop's arrival, SS                       296.4 ps
New flop against the mean                    -1.1 ps
===========================  ==============  ==============

The flop joins scan chain 2 between ``u_ring.release_all`` and
``u_ring.release_waiting``, both on the same leaf. Chain 2 grows from 982 to
983 flops, and the chains stay at 982 to 999 flops, within 1.8% of each
other. The SDFH has only QN, so the chain after the new flop inverts once
more, which the scan flush takes from the netlist.

13.6 Masks
----------

Every wire of a changed net is routed again, with every other net's wiring
held (section 12.4). The read select's bit 9 reaches the new logic only
through nets that release 1.2 routed on M5 or M6 (``_23494_`` and
``eco_net_23498`` on M5, ``eco_net_23497`` on M6), so cutting ``_23494_``
changes M5 and V4. The changed nets are therefore routed on M2 to M5, and V5, M6, V6 and M7
are frozen. M1 changes only by the landing pads of the new vias on cell pins,
which sign-off's frozen check counts as M1 shapes.

13.7 Timing
-----------

The table gives the slack of each new path, with the spares' RVT delays,
estimated from placement before routing (``make metal-timing`` on
``6_0_metal_edit.odb``, slow corner for setup, fast for hold, functional mode
except the scan links), against release 1.2 where the path existed.

=================================================  ===========  ==============
Path                                               Release 1.2  Before routing
=================================================  ===========  ==============
``descriptor[29]`` and clear to SATURATED, setup                +405.1 ps
SATURATED to ``read_data[9]``, setup               +272.7 ps    +190.6 ps
``descriptor[29]`` to ``out_desc[29]``, setup      +141.3 ps    +116.1 ps
Into SATURATED, hold                                            +39.1 ps
Into ``read_data[9]``, hold                        +42.4 ps     +60.1 ps
``release_all`` to the new flop's SI, hold                      +16.0 ps
New flop to ``release_waiting``'s SI, hold         +15.6 ps     +28.8 ps
=================================================  ===========  ==============

The new AOI21 input and its wire load the descriptor's QN net, which drives
the ``out_desc[29]`` port through an inverter and the port buffer. The net's
capacitance rises from 10.6 fF (release 1.2, extracted) to 19.0 fF
(estimated), and the port's setup slack falls by 25 ps, within the 444 ps
that the output budget leaves after the traffic manager's 50%. The port
buffer's own net does not change. The release 1.2 column of the table is
estimated from placement as well, so that both columns compare alike.

13.8 Sign-off
-------------

Release 1.3 is signed off by ``signoff/agg_slice_1_3.toml``. It includes the
same locked limits, names the 1.3 RTL and bench as its design, and takes the
synthesis of the 1.3 RTL as the reference of the equivalence check. Its
``[frozen]`` table compares the final database with release 1.2's and keeps
ports, pins, pin order, outline, placement, base layers and the clock tree,
except the one new sink, and the masks V5, M6, V6 and M7. Its goals hold
cells_added, cells_removed, cells_resized and cells_moved at 0 and
nets_rerouted at most 14.

14. Release 2.0: the 870 ps grade
=================================

Release 2.0 is a second speed grade of the slice for a new mask set. It has
the function of release 1.3 and is closed at 870 ps (1.15 GHz) at the SS
corner (0.63 V, 100 C), in the die of the 1.06 GHz grade. It is a new
implementation from RTL, not an ECO. The RTL under ``rtl_fast/`` holds the
function of 1.3 in whole files, the SDC under ``constraints/fast`` is the
1.06 GHz SDC with the period replaced, and the settings in ``flow/fast`` are
applied over those of the 1.06 GHz grade. The make targets ``fast-*`` run the
stages of release 1.0 for the grade in ``build/fast``, ``views-fast`` writes
its views, and ``signoff-fast`` builds it and runs sign-off and the project's
own checks. Releases 1.0 to 1.3 stay as released and buildable.

Sign-off has one level, ``agg_slice_fast``, configured by
``signoff/agg_slice_fast.toml``. It includes the grade's own locked limits,
``signoff/agg_slice_fast.limits.toml``, and never those of the 1.06 GHz
grade.

14.1 What is kept
-----------------

The grade keeps everything that the ports, the chip floorplan and the
testbench see. The table lists what is kept.

======================  ====================================================
Item                    Kept
======================  ====================================================
Function                release 1.3: MALFORMED at 0x09 and STATUS bit 9
                        SATURATED (interface specification, sections 8.1
                        and 8.4)
Parameters              RMW_DEPTH 4, EGRESS_CREDITS 16 (section 2.2)
Ports                   the port list, pin sides and pin order of release
                        1.0 (section 5.4)
Outline                 die 227.556 x 163.89 um around a core of 223.236
                        x 159.57 um (section 5.1), to the nanometre
Macro row and channels  section 5.2
Power grid              section 5.5
Clocks and modes        section 4.1, with ``clk`` at 870 ps in ``func``
Bench                   the locked bench of release 1.3 with its runs and
                        bars, each run at ``+period_ns=0.870`` where it sets
                        no period of its own
======================  ====================================================

Every other target stands as for the 1.06 GHz grade: the uncertainty, the
port budgets as fractions of their clocks, the clock insertion, the SLVT
share, the static IR drop, the chain balance, the grid's share of M6 and M7,
the top layer, the throughput and the latency.

14.2 Budgets at 870 ps
----------------------

Timing is closed at SS with the OCV and uncertainty of section 4.1. The
table derives the budgets of the grade.

======================================  ======================================  ===============
Item                                    Derivation                              Value
======================================  ======================================  ===============
Ingress and test ports                  870 - 28 - 348 (40%)                    494 ps
Egress ports, ``out_credit`` included   870 - 28 - 435 (50%)                    407 ps
Ring ports                              4,000 - 28 - 1,800 (45%)                2,172 ps
Crossings and reset pins                one core period                         870 ps
Register to register                    870 - 28                                842 ps
Macro read                              218 ps + 10%                            240 ps
Macro read path, wire and setup         842 - 240, plus the macro clock         602 ps and the
                                        offset at SS                            offset
Macro clock offset at FF                55 + 8 ps less launch clock-to-output   about 60 ps
Add cycle                               ``ram_q`` or bypass, operand mux,       842 ps
                                        saturating add
Bitmap cycle                            bitmap select, popcount, compare with   842 ps
                                        n
Worst path after placement              5% of the period, before routing        -43.5 ps at most
======================================  ======================================  ===============

The inside budget of the ingress ports is 44 ps smaller than at 943 ps, and
that of the egress ports 37 ps smaller. The macro read does not scale with
the period, so its path loses the whole 73 ps. The FakeRAM figures are
typical only, and every budget that rests on them is an estimate.

14.3 Path classes at 870 ps
---------------------------

The final database of release 1.0 was timed again at 870 ps with the grade's
constraints, extracted, at SS with clocks propagated. The table gives the
classes that fail, with the worst setup slack, the failing endpoints and the
worst path. The bypass selects are the address compares and the stale sample
into ``select_ram_q`` and ``select_bypass``.

================  ========  =========  ==============================================================
Class             Slack     Failing    Worst path
================  ========  =========  ==============================================================
Add cycle         -51.5 ps  832        ``u_rmw.u_acc[4].select_bypass[2]`` to
                                       ``u_rmw.u_acc[4].row_stage[0].row[37]``
Bypass select     -22.3 ps             ``packet_address_q[1]`` to ``u_slot_state.select_ram_q``
Bypass select     -19.9 ps             into ``u_rmw.u_acc[4].select_bypass[1]``
Egress port       -2.9 ps   1          ``out_credit`` to ``u_ingress.credits_free[7]``
================  ========  =========  ==============================================================

The report of ``make path-classes`` on that database (run retime_1_0) reads::

    class                         worst ps    failing  worst path
    egress port                       -2.9          1  out_credit -> u_ingress.credits_free[7]$_SDFF_PP0_
    add cycle                        -51.5        832  u_rmw.u_acc[4].select_bypass[2]$_DFF_P_ -> u_rmw.u_acc[4].row_stage[0].row[37]$_DFF_P_
    bypass select                    -22.3         21  u_slot_state.packet_address_q[1]$_DFF_P_ -> u_slot_state.select_ram_q$_DFF_P_
    bitmap cycle                      67.5          0  u_slot_state.u_state.u_macro/rd_out[15] -> u_slot_state.ram_match_q$_DFF_P_

No path of the other classes is within 100 ps of failing: the ingress port,
credit and framing, the ring port and crossings, the scan ports, the macro
address and write data, the macro read and the bitmap cycle.

The add cycle is worked first. It has the largest deficit and most of the
failing endpoints, and it closes only by logic and Vt (section 14.5). The
bypass selects come next, and they can also take useful skew. The egress port
fails by little but takes no useful skew, so it is closed in logic, together
with ``in_valid``, whose inside budget falls by 44 ps. Within each class the
RTL is changed first, then placement and the channel floorplan, then Vt within
the SLVT cap, and useful skew last, within the insertion cap. ``make
path-classes`` reports the classes on each placement of the grade.

14.4 Changes by class
---------------------

The RTL of the grade changes only paths inside the block, and nothing seen at
the ports changes. Synthesis still runs ABC on the mapped logic, so a change
is judged at placement and not by its gate count. The table gives each change
that was made, with its class and reason.

=================  ==========================================  ==========================================
Class              Change                                      Reason
=================  ==========================================  ==========================================
Add cycle          each lane has its own copy of the operand   each copy drives the 32 bits of its lane,
                   selects and of accumulate (``keep``, since  not 128. The worst path of 1.0 starts at a
                   synthesis merges equal registers)           select register behind four buffer levels
Add cycle          accumulate and unicast formed for each      accumulate is a register in the add cycle
                   operand source before edge 2, selected and  and the no-result decision one AND-OR of
                   registered with the selects                 registers, off the sum's path
Add cycle          the addend gated by accumulate              a packet that does not accumulate adds
                                                               zero, so no 1,024-bit mux follows the
                                                               adder and the overflow is the lanes' OR
Egress port        the credit count and ``in_ready`` are       ``out_credit`` reaches the west edge from
                   formed for both values of ``out_credit``,   the east pin; behind the wire it passed
                   which selects in one AO22 ahead of each     eight levels of the count's logic, which
                   register (``agg_late_select``)              ABC rebuilds from any RTL order
=================  ==========================================  ==========================================

Two planned changes were left out. The adder's clamp, decided for both values
of the carry into the top group, measured worse in synthesis once ABC had
mapped it. Copies of the packet address for the stale lookup were not
made, because the bypass selects, which now include the per-lane copies of
accumulate, met after the tree without them. The table gives the path
classes at the grade's placement, before the tree, with ideal clocks (``make
path-classes``). In fast_2 the worst egress path is a data register to its
pin; ``out_credit`` is over +21 ps.

=================  ====================  ====================
Class              fast_0 (RTL of 1.3)   fast_2 (grade RTL)
=================  ====================  ====================
Egress port        -83.6 ps              +15.7 ps
Ingress port       over +100 ps          +20.0 ps
Add cycle          -35.3 ps              +24.0 ps
Bypass select      +0.4 ps               -17.9 ps, 56 ends
Bitmap cycle       -3.9 ps               +21.4 ps
=================  ====================  ====================

14.5 Clock tree
---------------

Sign-off holds the registers on port paths within 5% of the period of the
mean clock arrival, 43.5 ps at 870 ps. Release 1.0's functional tree kept
them within 23.2 ps of the mean at SS. Its port_skew figure of 45.2 ps is the
shift mode's, where the ring node's registers run on ``clk`` through the clock
mux and the limit is 500 ps. The grade's tree targets a port-register window
of about 40 ps at every corner, and port registers take no useful skew. Insertion
stays at most 350 ps with the macro clock pins, which are tapped ahead of the
channel registers as in section 6.

Useful skew cannot close the add cycle. ``row_stage`` feeds its own operand
mux, so the loop from ``row_stage`` through the adder back to ``row_stage``
starts and ends on one register, and a later clock there delays the launch as
much as the capture. Useful skew is kept for the ``ram_q`` and select paths.

14.6 Spares
-----------

The grade carries the spare clusters of release 1.2 (section 12): 40
clusters of the same make-up, with a complete cluster within 40 um of every
register. The flow places them before the clock tree, so the tree, hold
repair and routing take them in like any other cell. Every spare input is
tied within its own cluster before the tree is built, so no spare flop
becomes a sink of the tree or a link of a chain. The spare flops are LVT
(SDFHx1_ASAP7_75t_L) like the design's registers, so a later fix at 870 ps
does not lose the delay of an RVT flop. The cluster distance is measured by
``scripts/spare_distance.tcl`` on the final database.

14.7 Power
----------

Macro power in the IR run scales with frequency. The table gives the least
power that IR analysis carries for each macro, and power is added only where
the FakeRAM Liberty falls short of it.

===========================  ===========  ===========
Macro                        943 ps       870 ps
===========================  ===========  ===========
Accumulator, each of eight   3 mW         3.25 mW
State                        1 mW         1.09 mW
===========================  ===========  ===========

The static drop must stay within 3% per rail. Release 1.0 dropped 2.30% on
VDD and 1.73% on VSS (estimates), and the cells of the grade switch 8% more
often. If the drop exceeds the limit, the straps are widened within the track
limits of section 5.5.

14.8 Size
---------

The grade's limits set ``cells`` to 64,000. Sign-off allows 1.5 times it in
synthesized cells, a ceiling of 96,000, which is twice the specification's
estimate of 48,000. The 1.06 GHz limits set ``cells`` to 96,000, so their
ceiling is 144,000 (section 8).

14.9 Exceptions at 870 ps
-------------------------

The grade's SDC keeps the exceptions of the 1.06 GHz grade, with the bound
set to the new period. The table argues each one again at 870 ps.

========================================  ==================================================
Exception                                 Reason at 870 ps
========================================  ==================================================
``set_max_delay 870`` between ``clk``     The request and acknowledge pass two-flop
and ``ring_clk``, no hold check           synchronizers, and the address, data and read data
                                          are held while the handshake is open. With the
                                          bound of one core period the data settles before
                                          the synchronized request, which needs a second
                                          core edge, can use it, at any ratio of the
                                          clocks. The ring and handshake runs of the bench
                                          cover it at 870 ps, and sign-off's crossings
                                          check passes
``set_max_delay 870`` from ``rst_n`` and  Each reaches only the first stage of its three-
``ring_rst_n``, no hold check             stage reset synchronizer, whose release is timed
                                          from the second stage
Ring ports against ``clk`` false, flow     With ``scan_mode`` free, ``clk`` reaches the ring
reading only                              node through the clock mux; the ring ports are
                                          timed against ``ring_clk`` in func and against
                                          ``clk`` in shift
Setup from ``scan_mode`` and ``scan_en``  Sign-off holds both at 0 in func, so their setup at
false, flow reading only                  870 ps exists in no signed-off mode (run fast_0).
(``flow/fast/timing.sdc``)                Release 2.0's shift mode holds both at 1, so
                                          ``scan_en`` is timed in neither mode there. From
                                          release 2.1 the shift mode times ``scan_en`` at 10
                                          ns (section 15.2), and ``scan_mode`` is static
                                          during test
========================================  ==================================================

Sign-off's exceptions, constrained and sdc checks passed on run fast_3 with
these constraints.

14.10 Repair on the routed database
-----------------------------------

The grade's ECO stage is release 1.0's (section 6), run by
``flow/fast/eco.tcl`` with two settings of the grade's own. Hold is repaired
to 15 ps, because the stage reads port budgets from the routing stage's
reference register and sign-off from the register nearest the mean, which
differed by up to 11 ps on the ingress port registers in run fast_3. Hold
repair keeps 15 ps of setup slack on every path that it buffers: it checks
setup before it places a buffer, but reads the buffer's new nets from the
placement estimate, and in the release run at commit b6a8cb3 a 114 ps hold
buffer on the QN net of an add-cycle register took setup at SS from +16.0 ps
before the repair to -6.6 ps in the final report. With the margin, the same
routed database came out at +12.6 ps (design review, R38).

15. Releases 1.4 and 2.1
========================

Releases 1.4 and 2.1 lay out both grades again with two changes, the register
handshake of section 15.1 and the shift mode of section 15.2. Release 1.4 is
the 1.06 GHz grade: the RTL of release 1.3 with the handshake change, laid out
in the die of release 1.0 by the flow of the 870 ps grade at 943 ps, with the
spares of release 1.2 placed by the flow before the clock tree. Release 2.1 is
the 870 ps grade: the RTL of release 2.0 with the same change, laid out by the
flow of release 2.0. Nothing else changes at the ports, and the abstract's
pins are those of release 1.0.

The change is a patch in ``eco/handshake`` that make applies to copies of the
released sources, under ``build/r14/src`` and ``build/r21/src``, together with
the bench case that shows the fault. The RTL, constraints and flow scripts of
releases 1.0 to 2.0 stay as released and buildable. The table gives what each
release is made from.

=======  ==============================  =================================  ====================================
Release  RTL and bench                   Constraints                        Flow and sign-off
=======  ==============================  =================================  ====================================
1.4      release 1.3's, with the         ``constraints/func.sdc``,          ``flow/release_1_4/config.mk``,
         patches of ``eco/handshake``    ``constraints/1_4/shift.sdc``      ``signoff/agg_slice_1_4.toml``,
                                                                            ``build/r14``
2.1      ``rtl_fast/`` and release       ``constraints/fast/func.sdc``,     ``flow/release_2_1/config.mk``,
         1.3's bench, with the same      ``constraints/2_1/shift.sdc``      ``signoff/agg_slice_2_1.toml``,
         patches                                                            ``build/r21``
=======  ==============================  =================================  ====================================

15.1 Register handshake
-----------------------

A core reset clears the acknowledge at once. An acknowledge that rose shortly
before the reset's fourth ``clk`` edge then lasts less than one ``ring_clk``
cycle, and the synchronized acknowledge is high for one ring cycle only. At
the next ring edge the ring side takes the read data, drops the request and
sees the synchronized acknowledge low, so the access would close at the edge
at which the poll data changes. A poll whose first body word took the old high
byte would then read IDLE with the new low byte.

The ring side registers the request and the synchronized acknowledge together
(``access_closing``, cleared by the ring reset) and holds the access open while
that flop is set, for the ring cycle after the read data is taken. The
straddling poll comes back BUSY and the next one IDLE with data that the
register held. Without a reset the acknowledge outlasts that cycle, so the
flop changes nothing there, and an access closes within 5 ``ring_clk`` cycles
plus 7 ``clk`` cycles of the decision as before (interface specification,
section 7.3).

15.2 Shift and capture
----------------------

The shift mode holds ``scan_mode`` at 1 and leaves ``scan_en`` free with the
40% budget of every port at 10 ns, so one mode times shift, capture and the
scan-enable tree to every SE pin and clock-gate test pin, at every corner.
``scan_mode`` is static during test (interface specification, section 11) and
is timed in no mode. The functional mode still holds both at 0, and the flow
reads them free, as in release 1.0, so that hold repair sees the scan-enable
tree. The hand-off Liberty models are written from the functional mode, so
they carry no arc from ``scan_en``; its budgets are those of the integration
notes, section 4, and the shift SDC.
