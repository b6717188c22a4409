.. ============================================================================
.. integration.rst    chip integration notes for agg_slice
.. ============================================================================

=============================
agg_slice integration notes
=============================

1. Block
========

``agg_slice`` is a flat hardened block with one instance per switch port, 16
in all. Each instance sits between its port's parser (west) and the traffic
manager (east), with the register ring, clocks, resets and test pins on its
north edge. The die is 227.556 x 163.89 um (run full_1) and is fixed at RTL
freeze. The block uses every layer from M1 to M7 and is built on the derived
seven-metal ASAP7 stack, which has no layer above M7. The chip must use the
same stack. Ports and their behaviour are given in the interface
specification.

Every figure below names the run that made it. The FakeRAM views have typical
timing and power only, so the figures that rest on them are estimates: the
Liberty timing of the block, the macro timing margins, the macro power and
the IR drop.

2. Pins
=======

Signal pins are placed by script in bit order. Each is a 0.024 um by 0.3 um
rectangle on a routing track at the die edge. The table gives the sides and
spans, from the abstract LEF of run full_1.

=============  ================================================  =====  =====  ===================
Edge           Ports                                             Pins   Layer  Span (um)
=============  ================================================  =====  =====  ===================
West           ``in_data``, ``in_header``, ``in_valid``,         579    M4     y 88.2 to 161.6
               ``in_last``, ``in_ready``
East           ``out_data``, ``out_desc``, ``out_valid``,        579    M4     y 88.2 to 161.6
               ``out_last``, ``out_credit``
North          ``ring_clk``, ``ring_rst_n``, ``ring_in``,        34     M5     x 76.1 to 95.6
               ``ring_out``
North          ``clk``, ``rst_n``                                2      M5     x 113.5 to 114.0
North          ``scan_mode``, ``scan_en``                        2      M5     x 116.0 to 116.5
North          ``scan_in``, ``scan_out``                         16     M5     x 15.8 to 211.7
North, south   ``VDD``, ``VSS``                                  138    M7     section 9
=============  ================================================  =====  =====  ===================

On the west edge ``in_data`` rises from bit 0 at the south to bit 511, followed
by ``in_header`` from bit 0, and ``in_valid``, ``in_last`` and ``in_ready`` at
the top. On the east edge ``out_data`` rises from bit 511 at the south to bit
0, followed by ``out_desc`` from bit 63, and ``out_valid``, ``out_last`` and
``out_credit`` at the top. The 128 bits of each beat that serve one macro pair
therefore lie together on both edges. The west and east pins stay above the
macro row, because the macros block M1 to M4 beside it. The scan pins of
chain i sit near the middle of the i-th eighth of the width, ``scan_in[i]``
0.48 um west of ``scan_out[i]``. North pins lie between the M5 straps, and M7
at the north edge carries only the supply pins.

3. Clocks
=========

The block has two clock pins. The table gives their sources.

===========  ====================================  ==========  ====================
Pin          Source                                Period      In scan shift
===========  ====================================  ==========  ====================
clk          chip core clock, shared with the      943 ps      100 MHz scan clock
             port's parser and traffic manager
ring_clk     chip ring clock, asynchronous to      4.0 ns      unused, may stop
             ``clk``
===========  ====================================  ==========  ====================

Both trees are built and routed inside the block, and the chip sees them as
fixed insertion delays. The ``clk`` tree reaches 7,784 registers and the nine
macro clock pins, and the ``ring_clk`` tree the 84 registers of the ring node
(run full_3). The table gives the arrivals at the sinks after routing and
extraction, measured from the pin with a BUFx4 driving it.

===================================  ===============  ======  ===============  ====================
Figure (ps)                          SS               TT      FF               Source, run full_3
===================================  ===============  ======  ===============  ====================
``clk`` registers, latest            291.9            open    186.3            clock report
``clk`` registers, mean              266.9            open    165.8            clock report
``clk`` registers, skew              50.1             open    38.0             clock report
``clk`` macro clock pins             159.4 to 175.3   open    92.9 to 105.0    clock report
``clk`` registers, mean of early     245.1            185.0   152.7            sign-off
and late
``ring_clk`` registers, mean of      85.7             63.0    50.1             sign-off
early and late
===================================  ===============  ======  ===============  ====================

The clock report takes late arrivals, with the 5% derate, at the SS and FF
corners of the flow. The flow has no typical corner, so the TT figures of the
clock report are open. The latest arrival is the insertion delay, which must
be at most 350 ps at every corner, macro clock pins included. Sign-off's mean
lies midway between early and late arrivals, and the port budgets of section 4
are measured from the register nearest it.

The chip must therefore balance its tree so that the port registers of the
parser and the traffic manager are clocked at the arrival at the block's
``clk`` pin plus this mean, at each corner. The port registers of the block
are clocked within 23.2 ps of the mean at SS in the functional mode, against
sign-off's limit of 47.2 ps, and within 45.2 ps in shift mode, where the limit
is 500 ps (run full_3). The hand-off Liberty models carry the insertion as
clock tree path arcs (section 10), and give 8.0 fF on ``clk`` and 2.2 fF on
``ring_clk`` as pin loads at SS (run full_1).

4. Port budgets
===============

The port budgets are the specification's targets. Each is the delay outside
the block, measured from the clock at the block register nearest the mean
arrival of section 3. Every minimum delay outside is zero. The block is timed
with a BUFx2_ASAP7_75t_R driving every input other than the clocks, a
BUFx4_ASAP7_75t_R driving each clock pin and a 10 fF load on every output.
The table gives the budgets of each interface, with the time left inside the
block after 28 ps of setup uncertainty.

===========  =============================================  ===========  ================  ========
Interface    Ports                                          Clock        Outside, maximum  Inside
===========  =============================================  ===========  ================  ========
Ingress      ``in_valid``, ``in_last``, ``in_data``,        clk          377.2 ps (40%)    538 ps
             ``in_header`` (inputs)
Ingress      ``in_ready`` (output)                          clk          377.2 ps (40%)    538 ps
Egress       ``out_valid``, ``out_last``, ``out_data``,     clk          471.5 ps (50%)    444 ps
             ``out_desc`` (outputs)
Egress       ``out_credit`` (input)                         clk          471.5 ps (50%)    444 ps
Ring         ``ring_in``, ``ring_out``                      ring_clk     1,800 ps (45%)    2,172 ps
Test         ``scan_mode``, ``scan_en``, ``scan_in``,       clk          377.2 ps (40%)    538 ps
             ``scan_out``
Scan shift   every port except ``clk``, ``rst_n`` and       clk, 10 ns   4,000 ps (40%)    5,972 ps
             ``ring_rst_n``
===========  =============================================  ===========  ================  ========

The reset pins have no clock. The path from each to the first stage of its
synchronizer is bounded to 943 ps and has no hold requirement. In run full_1
every port path met its budget at SS, TT and FF in both modes. The table
gives the smallest margins.

==============  ===================  ======  =====  ==================
Check           Margin (run full_1)  Corner  Mode   Port
==============  ===================  ======  =====  ==================
Input setup     30.7 ps              SS      func   ``in_valid``
Output setup    45.9 ps              SS      func   ``out_data[13]``
Input hold      5.3 ps               FF      shift  ``in_last``
Output hold     22.1 ps              FF      shift  ``ring_out[3]``
==============  ===================  ======  =====  ==================

The functional mode holds ``scan_mode`` and ``scan_en`` at 0, so their
functional budgets are not timed. In releases 1.4 and 2.1 the shift mode holds
``scan_mode`` alone and times ``scan_en`` with its 4,000 ps budget, through the
scan-enable tree to every SE pin and clock-gate test pin. ``scan_mode`` is
static during test. Releases 1.0 to 2.0 hold ``scan_en`` at 1 in shift too, so
their scan-enable tree is timed in no mode.

5. Resets
=========

``rst_n`` and ``ring_rst_n`` are active-low asynchronous pins. Each is
synchronized to its own clock on assertion as well as release, so its clock
must run while it is low. The table gives what each reset does, counted in
rising edges of the reset's own clock.

========================  ====================================================
Edge                      Event
========================  ====================================================
3rd after the pin falls   outputs clear (``in_ready`` and ``out_valid`` for
                          the core, ``ring_out`` sends idle words for the
                          ring)
4th after the pin falls   logic behind them reset
4th after the pin rises   logic runs again, ``in_ready`` may rise
========================  ====================================================

The minimum low time is three cycles of the pin's own clock with that clock
running. For ``rst_n`` this is 2.83 ns at 943 ps, 2.61 ns at 870 ps and up to
12 ns at the 4.0 ns end of the core clock range (interface specification,
section 7.5). For ``ring_rst_n`` it is 12 ns. The two resets
may be asserted together or in any order. At power-up both are held low until
both clocks have run for the minimum time, and then released in any order.
With ``scan_mode`` high both resets are held inactive inside the block.

A core reset clears the job table and the counters, so software programs the
job table again after every core reset. The core takes no register access for
15 cycles after the reset ends. A core reset alone leaves the ring running,
and an open register access is applied before the reset, after it, or both. A
ring reset alone leaves traffic running. The node sends idle words and drops
the words that arrive while it is in reset, so frames passing through the
slice are lost. The ring controller must time out a frame that does not come
back and send it again. The interface specification, section 9 (Resets),
gives the full rules.

6. Egress credits
=================

The traffic manager grants the slice ``EGRESS_CREDITS`` beats (16 by default),
which must equal its buffer depth for the port. It returns each credit as a
one-cycle pulse on ``out_credit`` and never returns more than it was given.
Full rate needs a grant of at least L + 8 beats, where L is the number of
cycles from an egress beat to the return of its credit (interface
specification, section 5.3). The INFO register reports the grant that the
block was built with.

The traffic manager's port for the slice must be reset by the same ``rst_n``.
The slice reloads its credit count with the full grant at a core reset, so the
port must drop every beat that it holds for the slice, including a partial
result, and must return no credit for a beat sent before the reset.

7. Register ring
================

The 16 slices are chained from ``ring_out`` to ``ring_in`` in port order, so
that each hop joins neighbouring north edges. Each node adds one ``ring_clk``
cycle. The four-bit hop field reaches the first 16 nodes after the
controller, and any other node on the ring placed ahead of the slices counts
as a hop. Both ring ports are registered at the north edge, and the block is
timed with no minimum delay outside, so the chip must meet hold between nodes
with its own ring clock skew.

Words, frames, register access, status and retry are given in the interface
specification, section 7 (Register ring), and the register map and the
software rules in its section 8 (Registers).

8. Scan
=======

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``, of
982 to 983 flops each (run full_1). The table gives the test inputs in each
mode.

=============  ==========  ========  ==================================
Mode           scan_mode   scan_en   clk
=============  ==========  ========  ==================================
functional     0           0         943 ps
shift          1           1         up to 100 MHz
capture        1           0         capture pulses
=============  ==========  ========  ==================================

With ``scan_mode`` high, ``ring_clk`` is replaced by ``clk`` inside the block
and both resets are held inactive. The kit's scan flops have only an inverted
output, so each stage inverts the shifted data, and the chain order and its
inversions are read from the hand-off netlist. The six flops of the two reset
synchronizers are in no chain. ``scan_out`` is undefined in functional
operation.

9. Power
========

The block's grid has M1 and M2 rails on every row, M5 straps at a 2.7 um
pitch that also take the macros' M4 supply pins, horizontal M6 straps 0.288 um
wide at an 8.1 um pitch and vertical M7 straps 0.544 um wide at a 6.48 um
pitch. VDD and VSS alternate at half the pitch. The M7 straps run from the
south edge of the die to the north edge. The supply pins are the end segments
of these straps in the 2.16 um die margin at the north and south edges, and
there are no others. The table gives them, from the abstract LEF of run
full_1.

=====  ======  ============  ====================  ========  ==================
Net    Straps  Pin segments  First strap centre    Pitch     Segment
=====  ======  ============  ====================  ========  ==================
VDD    34      68            x = 7.02 um           6.48 um   0.544 x 2.16 um
VSS    35      70            x = 3.78 um           6.48 um   0.544 x 2.16 um
=====  ======  ============  ====================  ========  ==================

The chip has no layer above M7, so its grid cannot cross the block, and the
abstract LEF obstructs M1 to M7 over the whole outline. The chip's M7 grid
must continue every strap at the same x position and at least the same width
across both the north and the south edge, so that all 138 segments are
joined. Its M6 and lower straps stop at the block edges.

The block's drop was measured with ideal supplies at these segments. The
static IR drop is 2.34% (16.4 mV) on VDD and 1.72% (12.1 mV) on VSS, against
the specification's 3% per rail (run full_1, estimate). The drop of the chip
grid up to the segments adds to it and must be budgeted at chip level. The
workload power is 41.7 mW at TT, of which 27.1 mW is in the macros (run
full_1, estimate).

10. Hand-off views
==================

``make views`` writes every view into ``build/views`` from the routed
database of the run and its GDS, and then reads each view back with the tool
that takes it. Each mode's SDC comes from an OpenROAD session of its own with
the SS libraries, and the functional-mode session also writes the abstract
LEF and the netlist. Each corner's SPEF and Liberty model comes from a session
of its own, which reads only that corner's libraries and the FakeRAM views, so
that every arc of the model is that corner's. The table lists the views and
how each is made.

=============  ===========================  ==============================================
View           File                         Made by
=============  ===========================  ==============================================
GDS            ``agg_slice.gds``            copy of the flow's streamed layout, with fill
Abstract LEF   ``agg_slice.lef``            ``write_abstract_lef -bloat_occupied_layers``
                                            on the derived seven-metal technology LEF
Netlist        ``agg_slice.v``              ``write_verilog`` without fill, tap and decap
                                            cells
SDC            ``agg_slice_func.sdc``       functional-mode constraints with ``scan_mode``
                                            and ``scan_en`` held at 0, written by
                                            ``write_sdc``
SDC            ``agg_slice_shift.sdc``      scan-shift constraints with ``scan_mode`` and
                                            ``scan_en`` held at 1, written by
                                            ``write_sdc``
SPEF           ``agg_slice_ss.spef``,       ``extract_parasitics`` with the kit's one set
               ``_tt``, ``_ff``             of extraction rules
Liberty        ``agg_slice_ss.lib``,        ``write_timing_model`` on the SPEF, from the
               ``_tt``, ``_ff``             functional-mode constraints with
                                            ``set_driving_cell`` skipped
=============  ===========================  ==============================================

The abstract LEF gives the outline, the 1,212 signal pins of section 2 and the
supply pins of section 9. Its obstructions cover the whole outline on M1 to
M7 and on the threshold-voltage layers, and it names no layer above M7 (run
full_1).

The netlist holds the scan chains, the clock trees and the repair buffers,
and the chain order and the inversion of each stage are read from it.

Each SDC is written as the tool reads its mode on the routed database, with
the clocks propagated. Its port delays refer to the clock pin of one block
register, chosen in the writing session as the register nearest the mean
arrival. In run full_1 this is
``u_rmw.u_acc[6].row_stage[1].row[101]$_DFF_P_/CLK`` in the functional mode
and ``u_ring.access_data[9]$_DFFE_PP_/CLK`` in the shift mode, where the ring
node is clocked by ``clk``. The writing sessions hold no parasitics, so the
choice differs from sign-off's, which is made at each corner with its
parasitics. The pin lies inside the block, so the SDC serves timing of the
block with its netlist and SPEF, and the chip times the block through the
Liberty model.

The kit has one set of extraction rules, so the three SPEF files carry the
same parasitics and differ only in their date line (run full_1). Each is read
back in its writing session, after a test that it holds a net, and the
Liberty model is timed on it.

Each Liberty model is written from the functional mode. The SDC's two
``set_driving_cell`` commands are skipped, because ``write_timing_model`` would
add the driver's delay to every arc and the chip would count it a second
time. The ports therefore have ideal transitions in the model, and its hold
requirements at the inputs are larger than sign-off's by the driver delay.
The model's own SS session reports -22.8 ps of hold slack at ``in_data[324]``
with ideal transitions, on a path that sign-off, with the BUFx2 driver,
passes (run full_1). The chip must meet these requirements with its own
drivers. ``write_timing_model`` gives VDD and VSS as plain input pins, so
they are rewritten in each model as supply pins (``pg_pin``) at the corner's
voltage, 0.63 V at SS, 0.70 V at TT and 0.77 V at FF.
Setup and hold at the inputs are given against the ``clk`` pin and include the
insertion delay, up to 278.6 ps of setup and 187.9 ps of hold at SS (run
full_1). The table gives the clock tree path arcs of the models of run
full_1, for a rising clock.

==========  ==========  ========  ========  ========
Pin         Arc (ps)    SS        TT        FF
==========  ==========  ========  ========  ========
clk         minimum     128.6     97.2      78.9
clk         maximum     255.8     202.8     175.6
ring_clk    minimum     73.5      54.8      44.5
ring_clk    maximum     83.4      62.2      49.7
==========  ==========  ========  ========  ========

These arcs are taken with an ideal transition at the pin and no driver, so
they are lower than the clock report's figures of section 3, which include a
BUFx4 driving the pin (run full_1). The models are timed with the macros'
typical-only views, so all their arcs are estimates.

Every view is then read back in one OpenROAD session, and the GDS by KLayout.
A read that gives any warning or error fails its view, and so does a view
that is missing or cannot be read. Any failure fails ``make views``, which
prints one line for each view. The table gives what each read must show.

============  =================================  ================================================
View          Read by                            Must show
============  =================================  ================================================
Abstract LEF  ``read_lef`` on the seven-metal    macro ``agg_slice`` of class BLOCK, a shape on
              technology LEF alone, which drops  every pin, no pin or obstruction above M7, and
              a layer above M7 with a warning    VDD and VSS as supply pins on M7 only
Netlist       ``read_verilog`` and               top module ``agg_slice``, and the cell of
              ``link_design`` on the cell and    every instance in the LEF and Liberty files
              FakeRAM LEF and SS Liberty files
SPEF          ``read_spef`` onto the linked      parasitics on every driver that has a load
              netlist, each corner under its
              own name
SDC           ``read_sdc`` onto the linked       no object that matches nothing, and the
              netlist, each mode into a mode of  clock ``clk``
              its own
Liberty       ``read_liberty`` after the         cell ``agg_slice`` with setup, hold,
              netlist and the LEF                clock-to-output and clock tree path arcs of
                                                 ``clk``
GDS           KLayout, by the kit's layer map    the single top cell ``agg_slice``, and no shape
                                                 above M7
============  =================================  ================================================

The ports of the abstract LEF, of the netlist's top module and of each
Liberty model must then agree exactly, bit by bit, in name and direction. VDD
and VSS are compared in the LEF and the models only, because the netlist is
written without supply ports. The table gives the read-back of the views of
run full_1.

============  =========================================================================
View          Result (run full_1)
============  =========================================================================
Abstract LEF  1,212 signal pins, 68 VDD and 70 VSS pins on M7, obstructions on M1 to M7
Netlist       42,679 instances of 181 cells, 1,212 ports
SPEF          no warning at any corner. 522 drivers have no parasitics and drive
              nothing: the outputs of 475 dummy loads of the clock tree and 47 unused
              inputs (``in_header[17]`` to ``in_header[63]``)
SDC           no warning. Clocks ``clk`` and ``ring_clk`` in the functional mode,
              ``clk`` in the shift mode
Liberty       1,212 signal and 2 supply pins at each corner. Arcs of ``clk``: 541
              setup, 540 hold, 553 clock-to-output, one minimum and one maximum clock
              tree path
Ports         1,212 signal ports agree in the LEF, the netlist and the three models
GDS           top cell ``agg_slice``, 573 shapes on M7 and none on M8, M9, V7, V8 or V9
============  =========================================================================

11. Release 1.1
===============

Release 1.1 changes the register map alone: the read-only register MALFORMED
at address 0x09 counts malformed packets (interface specification, sections
8.1 and 13). In release 1.0 that address is unmapped and reads zero. Ports,
pins, outline, clocks, resets, port budgets, scan ports and the power grid
are those of release 1.0, and the layout was changed by a functional ECO on
release 1.0's routed database (plan, section 11).

``make views-1.1`` writes the views of release 1.1 into ``build/eco/views``
from the ECO's final database, in the way of section 10, reads each back and
checks that the abstract's pins equal those of release 1.0. The views of
release 1.1 replace those of release 1.0 in the chip. Software that reads
ERRORS sees no change, and software that reads 0x09 gets the malformed count
from release 1.1 on.

12. Release 1.2
===============

Release 1.2 is release 1.1 with 600 spare cells in 40 clusters for
metal-only fixes (plan, section 12). Function, register map, ports, pins,
outline, clocks, resets, port budgets, scan chains and the power grid are
those of release 1.1. ``make views-1.2`` writes the views of release 1.2
into ``build/spare/views`` from the spare ECO's final database, reads each
back, checks that the abstract's pins equal those of release 1.0, and checks
that the netlist carries every spare of the spare map. The views of release
1.2 replace those of release 1.1 in the chip.

12.1 Spare map
--------------

The spare ECO writes ``spare_map.rpt`` into the reports of
``build/spare/flow``, and runs/spare_map_1_2.txt keeps a copy. It lists every
spare with its cluster, region, master, place, orientation and the tie net
of its inputs. Spares are named ``spare_NN_FUNCTION_I`` (for example
``spare_17_nand2_0``), the tie cells ``spare_NN_tie_high`` and
``spare_NN_tie_low``, and their nets ``spare_NN_high`` and ``spare_NN_low``.
Every spare and tie net is dont_touch, so that no repair in the flow takes
them.

12.2 Metal-only fix
-------------------

A fix takes the spares of the cluster nearest to the logic that it changes.
Every register has a complete cluster within 40 um. In the database, a fix
is made as follows:

1. Each input that the fix uses is disconnected from its tie net and
   connected to its new net. Inputs that the fix leaves unused stay on their
   tie net, and an input that needs a constant keeps or takes the tie net of
   that value.
2. A spare flop that joins the logic takes its clock from the nearest leaf
   net of the same clock source (a clock leaf net is named ``clknet_*``), its
   SE from the nearest net of the scan-enable tree, and its SI from the scan
   output of a neighbouring flop, with its own QN driving what that flop's
   QN drove in the chain. A flop left out of the chains keeps SE and SI on
   tie-low, and the scan flush then shows its chain unchanged.
3. The outputs of the used spares are connected. The old connections that the
   fix replaces are cut.
4. Only the changed nets are routed again, with every other wire held as in
   the spare ECO (``eco/spare_route.tcl``, and from release 1.3 the shared
   procedures of ``eco/held_routing.tcl``), so the base layers and every
   other wire stay as they are.

After the fix, sign-off runs with a ``[frozen]`` table against release
1.2's final database that keeps base_layers (every cell and fill cell in the
same place), so that only metal and via masks change. The fix must then pass
the equivalence check against its new RTL, timing in both modes at every
corner with the spares' RVT delays, the clock report for a spare flop on a
leaf, the scan flush if a spare flop joins a chain, and DRC and LVS on the
new GDS.

13. Release 1.3
===============

Release 1.3 adds SATURATED, bit 9 of STATUS (address 0x03): a result that
leaves with its saturated field S at 1 sets it, and CONTROL bit 0 or a core
reset clears it (interface specification, section 8). Software can see that
a lane of some sum overflowed on this port without reading every
descriptor. Releases 1.0 to 1.2 read bit 9 of STATUS as 0. Ports, pins,
outline, clocks, resets, port budgets, scan ports, the power grid and every
other register are those of release 1.2, and the layout was changed in metal
alone, by a fix with the spares of cluster spare_24 (plan, section 13).

``make views-1.3`` writes the views of release 1.3 into ``build/metal/views``
from the fixed database, reads each back and checks that the abstract's pins
equal those of release 1.0. The views of release 1.3 replace those of
release 1.2 in the chip. The netlist now carries the five taken spares as
logic, and ``spare_map.rpt`` in the reports of ``build/metal/flow`` (copy in
runs/spare_map_1_3.txt) marks every spare taken or free.

13.1 What the fix found
-----------------------

The fix followed the steps of section 12.2. It found the following, which
the next fix should take into account.

1. Net names do not survive synthesis, so the nets to tap were found by
   their logic function, by evaluating the netlist with the kit's Liberty
   over all access addresses (``eco/net_function.py``).
2. The masks that a fix changes are set by the old wires of the nets that it
   cuts as well as by its new wires. Every net that could carry the new read
   term was routed on M5 or M6, so the fix changes M5 and V4 although its new
   wires would fit on M2 to M4. The layers of each candidate cut should be
   read before the spares are chosen.
3. Every new via on a cell pin adds an M1 landing pad, which sign-off's
   frozen check counts as an M1 change, so M1 changes with any fix that
   connects a cell.
4. Each changed net is routed again whole. A tap on a small net ahead of a
   buffer keeps the change small: the counters' clear was tapped ahead of its
   BUFx5 (2 pins) and not after it (76 pins). The clock leaf that took the
   new flop was routed again with its 40 sinks, and their mean arrival at SS
   moved by 0.6 ps.
5. Spares and tie nets are dont_touch, which blocks connection changes. The
   edit clears it on the spares and nets that it touches and sets it again.
6. The router missed one corner spacing against a held wire, which the check
   in the fixed database found, and the second round cleared it, as in the
   spare ECO.
7. Sign-off's equivalence check matched the spare flop to the RTL register
   without a rename.

The project's own checks were changed for the fix. The clock report leaves
out a register clock pin on a tie net, counts it apart, and fails on a
register clock pin that no clock reaches. The scan flush keeps the taken
spares (``SCAN_TAKEN``) in its simulation and leaves out the free ones.

14. Release 2.0: the 870 ps grade
=================================

Release 2.0 is a second grade of the block for a chip whose core clock runs
at 870 ps (1.15 GHz) at SS. Its function, ports, registers, pin sides, pin
order and die are those of release 1.3, so its abstract takes the place of
1.3's in the same floorplan (plan, section 14). ``make views-fast`` writes its
views into ``build/fast/views`` and compares the abstract's pins with release
1.0's. The table gives what changes for the chip, from the release run of
2.0 (runs/release_2_0.rst).

======================  =====================================  =====================================
Item                    Release 1.3                            Release 2.0
======================  =====================================  =====================================
``clk`` period at SS    943 ps, range to 4.0 ns                870 ps, range to 4.0 ns
Port budgets outside    377 ps ingress, 471 ps egress          348 ps ingress, 435 ps egress
Mean clock arrival      245 ps at SS                           250 ps at SS
Liberty models          ``agg_slice_ss/tt/ff.lib`` of 1.3      those of the grade, written at 870 ps
Workload power at TT    41.4 mW                                44.9 mW (estimate)
Static IR drop          2.29% VDD, 1.71% VSS                   2.56% VDD, 1.89% VSS (estimate)
SDC of both modes       ``constraints/*.sdc``                  ``constraints/fast/*.sdc``
======================  =====================================  =====================================

The chip's tree must clock the parser's and the traffic manager's registers
at the arrival at the block's ``clk`` pin plus the mean of the grade's own
Liberty model, since it is later than that of the 1.06 GHz grade. The ring
clock, the resets, the credits and the scan ports are unchanged. The grade
carries 40 spare clusters placed by its own flow, with LVT flops, and its
spare map is ``spare_map.rpt`` in the reports of ``build/fast/flow``.

15. Releases 1.4 and 2.1
========================

Releases 1.4 and 2.1 mend the register handshake (interface specification,
section 9.3) and time ``scan_en`` in shift (section 4). Each is laid out
again from RTL in the die of release 1.0 with the same pins, so the views of
1.4 take the place of those of 1.3 and the views of 2.1 those of 2.0.
``make views-1.4`` and ``make views-2.1`` write them into ``build/r14/views``
and ``build/r21/views`` and compare the abstract's pins with release 1.0's.
The table gives what changes for the chip, from the release run of 1.4 and
2.1 (runs/release_1_4.rst).

======================  =====================================  =====================================
Item                    Release 1.4                            Release 2.1
======================  =====================================  =====================================
Replaces                release 1.3                            release 2.0
Mean clock arrival      246 ps at SS                           248 ps at SS
Workload power at TT    41.5 mW (estimate)                     44.9 mW (estimate)
Static IR drop          2.33% VDD, 1.69% VSS (estimate)        2.57% VDD, 1.88% VSS (estimate)
Shift SDC               ``constraints/1_4/shift.sdc``,         ``constraints/2_1/shift.sdc``,
                        ``scan_en`` timed                      ``scan_en`` timed
Functional SDC          ``constraints/func.sdc``               ``constraints/fast/func.sdc``
======================  =====================================  =====================================

The hand-off shift SDC holds ``scan_mode`` at 1 and times ``scan_en`` with its
4,000 ps budget, so the chip's scan-enable path is checked against the block
in the same way as the scan inputs. Both releases carry 40 spare clusters
placed by the flow, with LVT flops; the spare map is ``spare_map.rpt`` in the
reports of each flow folder.

16. Open items
==============

Release 1.4 signs off (release run of 1.4), as release 1.0 did (run
full_3). The following items stay open for chip integration.

- Releases 1.0 to 1.3 and 2.0 keep two faults that releases 1.4 and 2.1
  mend. A poll that meets a core reset can return the old high byte of the
  read data with the new low byte, so software that reads a register across
  a core reset takes the data of two IDLE polls that agree. No signed-off mode of theirs times ``scan_en``,
  so the chip's test flow must give the scan-enable tree its own margin.
- Hold at FF has +9.4 ps of margin in release 1.4 and +3.1 ps in release 1.0
  (run full_3). Flat timing at
  a top has read hold 4 to 6 ps worse inside a block than alone, so the chip
  must check hold across the ports flat or with the block's views.
- The clock report reads SS and FF only, so the insertion delay and skew at
  TT are given by sign-off's mean arrival alone.
- The Liberty models are written for the functional mode. A shift-mode
  timing model is not written, and the shift SDC is the hand-off for scan.
- The hand-off SDC chooses its reference register without parasitics, unlike
  sign-off, so its reference register can differ from sign-off's.
- The Liberty timing, the macro margins, the macro power and the IR drop stay
  estimates until the FakeRAM views have timing and power for each corner.
- The DRC deck of sign-off ran on 79 of the die's 391 windows.
- Two control mutants of the ring handshake survive (18 of 20 caught, against
  a bar of 14). They change only what the interface specification leaves
  free (section 7.5).
- The spares are RVT, while the registers are LVT, so a fix is timed with the
  RVT delays. After release 1.3 the spares of cluster spare_24 are eight,
  with one scan flop, no AOI21, no OAI21 and no inverter.
- The kit's LEF carries no antenna rules, so the antenna check of a fix's
  long new wires has nothing to judge.
- Release 2.0 is not signed off: the locked bench's counters run fails at
  870 ps, and sign-off's bench, gate-level, coverage and mutant checks of the
  grade stay open with it. Hold at FF has +7.3 ps of margin in the grade, and
  setup at SS +12.6 ps (release run of 2.0).

