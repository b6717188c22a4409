.. ============================================================================
.. fast_1.rst    trees and routing of the 870 ps grade
.. ============================================================================

=====================================================
Runs fast_1 to fast_4: the grade's trees and routing
=====================================================

1. Runs
=======

Each run took the grade's flow from synthesis (``make fast-cts``) with 8
threads, with the spares placed before the tree. fast_1 had the add-cycle
changes of the plan (section 14.4). fast_2 added the late select of the
credit count on ``out_credit`` and leaf clusters of 60 um. fast_3 kept
fast_2's placement and added the gate clock wires after the released gate
balance. fast_1 was also taken through global and detailed routing in a
folder of its own, to see the routing of the grade.

2. fast_1: the credit path
==========================

After the tree and its repair only the credit count failed::

    cts timing slow  setup WNS    -36.3 TNS     -107.7 hold WNS     19.7 TNS        0.0
    u_ingress.credits_free[7]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1046.92 1083.18  -36.26 (VIOLATED)

Global route read it at -71.7 ps, on 7 endpoints, with no overflow. The path
runs from the ``out_credit`` pin on the east edge, about 220 um of wire, and
then through eight levels of the count's logic (NAND2, OR3, AO21, AO21, OR3,
OR2, XNOR2, AO32, OA21: 200 ps at SS). ABC rebuilds the count from any order
written in the RTL, since it takes every input as arriving at once. The count
and ``in_ready`` are now formed for both values of ``out_credit`` and selected
by it in one AO22 ahead of each register (``agg_late_select``), which ABC
does not touch. Detailed routing of fast_1 took 38.5 minutes and ended with
no violation.

The clock report stopped fast_1 before routing on clock-pin slew::

    fast   worst clock pin slew   61.1 ps at u_ingress.first_beat[281]$_DFF_P_/CLK
    clock_report: FAIL fast: clock pin slew 61.1 ps at u_ingress.first_beat[281]$_DFF_P_/CLK over 60 ps

The pin was 72.6 um from its leaf buffer, within the 80 um cluster diameter,
so the released hook gave it no buffer. The grade's leaf clusters are at most
60 um across.

3. fast_2: the gate balance
===========================

With both changes the tree met setup with +19.3 ps and hold with +14.2 ps at
SS and +9.6 ps at FF, and the worst clock-pin slew at FF fell to 49.7 ps. The
insertion stopped the run::

    clock_report: figure insertion_slow_ps       353.9
    clock_report: FAIL slow: insertion 353.9 ps over 350 ps

The released gate balance had left three gates late, the two ingress gates
and the payload gate of channel 0, all at the west edge, and raised the mean
of every other gate toward them in eight passes (register mean 175.5 to 189.6
ps at FF). A timing of the tree showed the cause::

    u_ingress.u_first_gate.u_icg at 16.47,89.64: CLK fast 140.3 GCLK 165.8
       up: clkbuf_3_6_0_clk_gates(BUFx16f_ASAP7_75t_L @131,100) <- ...

The balance picks a late gate's tap by its arrival alone and had fed the
three gates from a gate-tree buffer about 115 um away, so their registers
stayed 35 ps behind the mean at FF, and the ingress header registers 42.4 ps
behind it, against the 43.5 ps that sign-off allows port registers. The
grade's post-tree hook now gives a gate whose driver is over 60 um away the
nearest gate-tree buffer of the same level, and repairs timing again.

4. fast_3: the tree that was routed
===================================

The hook moved the three gates::

    [INFO FLW-1323] u_ingress.u_first_gate.u_icg: clock from clkbuf_3_0_0_clk_gates, 59.9 um, in place of clkbuf_3_6_0_clk_gates, 126.3 um
    [INFO FLW-1323] u_ingress.u_second_gate.u_icg: clock from clkbuf_3_0_0_clk_gates, 57.4 um, in place of clkbuf_3_6_0_clk_gates, 123.8 um
    [INFO FLW-1323] u_rmw.u_acc\[0\].u_payload_gate.u_icg: clock from clkbuf_3_0_0_clk_gates, 32.6 um, in place of clkbuf_3_6_0_clk_gates, 110.8 um
    cts timing slow  setup WNS     20.1 TNS        0.0 hold WNS     21.9 TNS        0.0
    cts timing fast  setup WNS    165.6 TNS        0.0 hold WNS      9.9 TNS        0.0
    clock_report: PASS

The table compares the trees, with figures estimated from placement.

=========================  ==============  ==============  ==============
Item                       fast_1          fast_2          fast_3
=========================  ==============  ==============  ==============
Setup WNS at SS            -36.3 ps        +19.3 ps        +20.1 ps
Hold WNS at SS, FF         +19.7, +9.9 ps  +14.2, +9.6 ps  +21.9, +9.9 ps
Insertion at SS            307.6 ps        353.9 ps        334.3 ps
Register skew at SS, FF    38.7, 25.4 ps   62.8, 61.0 ps   65.1, 35.0 ps
Clock-pin slew at FF       61.1 ps         49.7 ps         49.7 ps
Port registers from mean   -17 to +13 ps   -20 to +42 ps   -34 to +21 ps
Hold buffers               1,982           2,778           2,778
=========================  ==============  ==============  ==============

The port-register spread is the widest over SS and FF. In fast_3 the
ungated port registers (``credits_free``, ``in_ready``, ``out_valid``) lie 30
to 34 ps ahead of the mean at SS, within the 43.5 ps allowed but with less
margin than at FF, because the gated registers' delay grows more from FF to
SS than the ungated ones'.

5. fast_3: routing and sign-off
===============================

Global route had no overflow and read setup at +18.2 ps and hold at +12.3 ps
(SS) and +9.6 ps (FF). Detailed routing ended with no violation, and the ECO
stage read the extracted database at +17.8 ps of setup and +2.0 ps of hold
at FF, and repaired the one endpoint under its 5 ps margin::

    route_func timing slow  setup WNS     17.8 TNS        0.0 hold WNS      6.5 TNS        0.0
    route_func timing fast  setup WNS    168.6 TNS        0.0 hold WNS      2.0 TNS        0.0

Sign-off of ``agg_slice_fast`` on the final database passed 23 checks and
ended in SIGNOFF FAIL on hold and on the gate-level runs of the locked
bench's counters run (section 4 of run fast_0). Setup met at every corner,
and hold missed on input ports of the ingress registers::

    fail hold/func/SS: -0.003419 ns (at least 0), in_data[315] to u_ingress.first_beat[315]$_DFF_P_/D; 2 of 17222 endpoints miss
    fail hold/func/FF: -0.001252 ns (at least 0), in_data[159] to u_ingress.second_beat[159]$_DFF_P_/D; 5 of 17222 endpoints miss
    fail hold/shift/SS: -0.004303 ns (at least 0), in_data[315] to u_ingress.first_beat[315]$_DFF_P_/D; 2 of 17228 endpoints miss

Sign-off takes the port budgets from the register nearest the mean on the
final layout (``u_rmw.u_acc[1].payload[45]`` here), and the ECO stage from
the reference register that the routing stage's SDC carries
(``u_result.out_data[36]``). The stage read these paths at +6.5 ps or more.
The grade's ECO stage therefore repairs hold to 15 ps (run fast_4).

The table gives the figures of fast_3 in sign-off and the project's own
checks.

===================================  ============================================
Item                                 fast_3
===================================  ============================================
Setup, func, SS / TT / FF            +17.7 / +106.7 / +160.5 ps
Setup, shift, SS                     +834.0 ps
Hold, func, SS / TT / FF             -3.4 / +2.0 / -1.3 ps
Port registers from the mean         29.1 ps at SS, 18.9 ps at TT (limit 43.5)
Clock-pin slew at TT                 44.7 ps (limit 60)
Insertion, routed (clock report)     319.1 ps at SS, 200.4 ps at FF
Register skew (clock report)         64.4 ps at SS, 37.2 ps at FF
Static IR drop                       2.55% VDD, 1.92% VSS
Power (workload at 870 ps, TT)       44.78 mW, 29.31 mW of it in the macros
Macro power in the IR run            3.25 to 3.27 mW each accumulator macro,
                                     3.23 mW state macro
placed_cells, synthesized cells      43,151, 35,355
SLVT share                           11.8% (5,071 of 43,151)
Track share M6, M7                   10.8%, 21.8%
Spare distance                       worst 32.0 um (limit 40)
Scan chains                          8 of 1,001 to 1,002 flops, flush passed
Routing, DRC                         0 violations, 0 markers
===================================  ============================================

6. fast_4: hold repaired to 15 ps
=================================

fast_4 took fast_3's routed database through the ECO stage again with a hold
margin of 15 ps, in a copy of the build folder, then the final report and
the GDS. The stage found 1,377 endpoints under the margin, repaired them, and
routed 2,673 nets again with no violation left::

    [INFO RSZ-0046] Found 1377 endpoints with hold violations.
    [INFO FLW-0981] 2673 nets routed again after the repair
    final_func timing slow  setup WNS      2.9 TNS        0.0 hold WNS     16.1 TNS        0.0
    final_func timing fast  setup WNS    167.4 TNS        0.0 hold WNS     10.6 TNS        0.0

Sign-off ended in SIGNOFF OPEN, with every failing item on the locked bench's
counters run::

    PASS  slack        36 of 36 items passed, 171 s
    PASS  clocks       13 of 13 items passed, 993 s
    OPEN  gatesim      22 of 24 items passed, 1134 s
    SIGNOFF OPEN agg_slice_fast (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

The hold buffers cost setup: the worst path at SS went from +17.7 to +2.9
ps, in the add cycle. The table compares the two runs in sign-off.

===================================  ===================  ===================
Item                                 fast_3               fast_4
===================================  ===================  ===================
Setup, func, SS / TT / FF            +17.7 / +106.7 /     +2.9 / +105.1 /
                                     +160.5 ps            +160.3 ps
Hold, worst, SS / TT / FF            -4.3 / +1.4 / -1.5   +5.9 / +12.4 / +2.9
                                     ps                   ps
Port registers from the mean, SS     29.1 ps              29.4 ps
Power (workload at 870 ps, TT)       44.78 mW             44.91 mW
Static IR drop, VDD / VSS            2.55% / 1.92%        2.56% / 1.92%
placed_cells                         43,151               44,512
Hold buffers                         3,351                4,712
Wire, vias                           427,801 um, 450,551  429,377 um, 458,351
===================================  ===================  ===================

Not done in this run: a release run from a clean checkout. The ECO stage's
reading of port hold still differs from sign-off's, and the 15 ps margin
covers it here without a fix of the cause.

7. fast_4: the views
====================

``make views-fast`` wrote and read back every view of fast_4 (11 checks in
OpenROAD, 0 failed; 1,212 signal ports agree in the LEF, the netlist and the
three Liberty models) and then failed the pin comparison with release 1.0's
abstract::

    views-fast: pins differ from release 1.0's
    <         RECT  227.256 161.616 227.556 161.64 ;
    >         RECT  227.26 161.616 227.56 161.64 ;

The grade's die was set to 227.56 um, the width that the specification's
limits and the plan quote, while release 1.0's die is 227.556 um, 4,134
sites of core and two margins of 2.16 um. Every east pin of fast_4 lies 4 nm
east of release 1.0's, and sign-off's goal on die_width_um (at most 227.6)
does not see it. The grade's settings now give 227.556 um, which takes the
flow back to the floorplan. Run fast_5 took the grade with that die through
synthesis and the floorplan only, and an abstract written from its floorplan
database has 1,214 pins, each equal to release 1.0's (the comparison of
``make views-fast``, by hand on that abstract). No routed run of the grade
with that die had been made when this record was written, so fast_4's
abstract does not drop into the chip floorplan of the 1.06 GHz grade and its
views are not a hand-off.
