.. ============================================================================
.. fast_1.rst    trees of the 870 ps grade, fast_1 to fast_3
.. ============================================================================

============================================
Runs fast_1 to fast_3: the grade's trees
============================================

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
