.. ============================================================================
.. metal13.rst    metal-only fix runs of release 1.3
.. ============================================================================

===============================================
Runs metal13_1 and metal13_2: the SATURATED fix
===============================================

1. Runs
=======

Both runs used one fixed database. ``eco/metal_edit.tcl`` applied the 33
operations of ``eco/saturated_fix.txt`` to release 1.2's final database, as
the release run of 1.2 built it, and ``eco/metal_route.tcl`` routed the 14
changed nets on M2 to M5 with every other net held, with 4 threads on a
machine shared with other runs. The runs differ in the sign-off
configuration and bench that judged the result.

2. Routing
==========

The edit reported 33 operations on 14 nets, 5 of them new. The router had no
marker left in the scratch session, but the check in the edited database
found one, a corner spacing on M3 that the router does not judge against held
wires, as in run spare12_8::

    M3 86454 141881 86472 141883 {Corner Spacing} {net:_01059_ net:_23494_}
    metal_route: 1 markers on the routed nets in the edited database, blocked for the next round

The second round routed around the blockage and the check found nothing::

    [INFO FLW-1271] changed nets clean in the edited database, with 1 blockages
    metal_route: written .../6_1_fill.odb, 14 nets spliced

A round took 5.4 minutes, 1.5 of them in pin access. The final DEF shows the
14 planned nets changed and no other (``eco/rerouted_nets.tcl``: 5 new, 9
rerouted by the patch, 0 neighbours, of 40,450 start nets). The changed nets
went from 167.5 um of wire and 263 vias to 270.5 um and 445 vias
(``make metal-cost``).

3. metal13_1: sign-off fails frozen M1 and the old bench
========================================================

The first sign-off run froze M1 with V5 to M7 and still judged the bench of
release 1.1, because the bench patch of 1.3 was not yet written. It failed
frozen on M1 alone::

    FAIL  frozen       12 of 13 items passed, 1411 s
            fail layer/M1: 12 changes: _23494_ (VIA12 new at 77.193 141.633), ...

Every change was the M1 landing pad of a new VIA12 on a cell pin, which lies
on the pin but counts as an M1 shape. Any fix that connects a cell changes M1
in this sense, so M1 left the frozen list. The bench, gate simulation, power,
IR and mutant checks failed on STATUS reads with bit 9 set (``read of 03
returned 0210, expected one of 0010``), which is the new bit that 1.1's model
does not know. The base layers, placement, clock tree and every other mask
item passed, and so did equivalence, routing, DRC, LVS and timing.

4. metal13_2: sign-off with the 1.3 bench
=========================================

With the 1.3 bench and frozen layers V5, M6, V6 and M7, every check passed
but the record, which had no rows of ``agg_slice-1.3`` yet::

    PASS  frozen       12 of 12 items passed, 1456 s
    PASS  bench        16 of 16 items passed, 2179 s
    PASS  goals        8 of 8 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL agg_slice-1.3 (not signed off): 29 passed; failed: record

The table gives the new paths before and after routing, by ``make
metal-timing`` on the edited and on the fixed database, with release 1.2's
figure where the path existed. Setup is at SS and hold at FF.

=================================================  ==============  ==============  ========
Path                                               Release 1.2     Before routing  Routed
=================================================  ==============  ==============  ========
``descriptor[29]`` and clear to SATURATED, setup                   +405.1 ps       +398.4
SATURATED to ``read_data[9]``, setup               +252.0 ps       +190.6 ps       +169.7
``descriptor[29]`` to ``out_desc[29]``, setup      +186.3 ps       +116.1 ps       +154.1
Into SATURATED, hold                                               +39.1 ps        +39.2
Into ``read_data[9]``, hold                        +41.6 ps        +60.1 ps        +64.6
``release_all`` to the new flop's SI, hold (shift)                 +16.0 ps        +15.9
New flop to ``release_waiting``'s SI, hold         +14.8 ps        +28.8 ps        +28.3
=================================================  ==============  ==============  ========

Release 1.2's figures here are extracted, as are the routed ones. The clock
leaf ``clknet_leaf_0_clk`` took the flop as its 41st sink. Its sinks' arrivals
at SS went from 244.2 to 251.1 ps (mean 248.9) to 244.8 to 250.3 ps (mean
248.3), and the new flop's is 247.0 ps. The clock report of the fixed
database gave the insertion and skew of release 1.2 (293.0 and 186.4 ps,
49.4 and 37.8 ps), 79 register clock pins tied off, and a worst clock pin
slew at FF of 39.0 ps on a real clock pin.

5. Not checked
==============

The kit's LEF carries no antenna rules, so sign-off's antenna check had
nothing to judge, and the longest changed net (``_00082_``, 101 um) was not
judged for antennas.
