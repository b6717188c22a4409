.. ============================================================================
.. own_checks.rst    the project's own checks seen failing on bad inputs
.. ============================================================================

=====================================
Own checks seen failing on bad inputs
=====================================

1. Purpose
==========

Each check that the project writes was run once on a deliberately bad input
and seen to fail, so that a pass means something. The bad inputs were made in
scratch copies under ``build/`` and are not kept. The table gives each check,
the bad input and what it printed.

2. Results
==========

=========================  ===============================================  ==========================================
Check                      Bad input                                        Outcome
=========================  ===============================================  ==========================================
stack derivation check     the kit's own nine-metal LEF                     fails, names the layers above M7
track share                M7 straps added to the grid                      fails, M7 30.6% against 25%
floorplan check            an unmirrored macro, a moved bitmap macro,       fails on each
                           M8 as the top routing layer
floorplan check, macro     the placement of route_1, state macro off the    fails, 79 pins off their tracks
pins                       M4 track grid
supply check of the flow   the M6 to M7 vias cut                            fails with PSM-0069
flow log check             a missing output delay, a constraint that        fails on each
                           matches nothing
scan chain balance         100 flops moved from chain 1 to chain 0          fails, longest 946 and shortest 746
scan flush                 one clock gate's test enable tied low            fails, 4 chains wrong
scan swap                  a DFFHQx4 flop added                             fails, names the flop
four-state simulation      the credit count's reset removed; the            fails, ``in_ready`` unknown; 359 errors
                           ``out_data`` clear removed
SLVT share                 the limit lowered to 10%                         fails
clock report               the placed database before the tree              fails, 5,143 ps at SS
clock report, clock pin    the routed database of full_1                    fails, 63.5 ps at FF on
slew                                                                        ``u_result.out_last`` over 60 ps
global-route gate          a copy of the log with an overflow of 5; the     fails, ``grt: overflow 5``; fails, names
                           clean log beside a non-empty congestion report   the report
top layer of the GDS       a layout with V7 and M8 shapes                   fails, names both layers
layout picture             a dump line of an unknown kind                   fails, quotes the line
testbench                  saturation off; bypass off; ten single faults    fails: 4 runs; 9 runs; each its own case
                           of the revised specification
protocol models            nine fault configurations                        each fails with its named message
view read-back, LEF        a VDD segment of the abstract LEF moved to M8    fails, ODB-0176 on the undefined M8
view read-back, netlist    one instance's cell renamed to one that no       fails, black box and ORD-2013; the SPEF
                           library has                                      and SDC reads fail as not linked
view read-back, SPEF       one name in the SS name map changed; one clock   fails, 100 unknown-net warnings; fails,
                           net's parasitics cut from the FF SPEF            names the net and its driver
view read-back, SDC        a port in the func SDC that does not exist       fails, STA-0366 port not found
view read-back, Liberty    the TT model cut in half                         fails, syntax error and no cell
view port agreement        a LEF pin removed; a port of the SS model        fails, names the pin missing in the LEF;
                           renamed                                          fails, names both names. The rename also
                                                                            fails the SS read (ORD-2002) and the FF
                                                                            read, where OpenSTA compares corners
view read-back, GDS        the top cell renamed                             fails, names the top cell agg_slice_old
view writer, supply pins   a model whose VDD and VSS are already supply     fails, no plain input pin VDD
                           pins
view read-back, no file    the shift SDC missing                            fails, names the file
bench cases of the shared  mutants 0 and 15 of the review draws of 1.1;     fails in ``release_each_slot``, DUPLICATES
logic                      mutant 19; mutant 99; the write of               ``01fe`` and ``01ff`` against ``0200``;
                           ``access_after_core_reset`` changed to leave     fails in ``newcomer_each_spacing``, a
                           the job disabled                                 unicast to the newcomer; fails in
                                                                            ``access_after_core_reset``, results
                                                                            before the settle count ends; fails,
                                                                            ``the write during the core reset was
                                                                            never applied``
bench of release 1.1       the RTL of release 1.0, where 0x09 reads zero;   fails, ``register 09 reads 0000,
                           an earlier counter that did not saturate         expected 0018``; fails in
                                                                            ``malformed_limit``
saturated_multicast        a copy of the 1.3 RTL whose SATURATED keeps      fails, ``read of 03 returned 0010,
                           its value and is never set                       expected one of 0210``
saturated_unicast          SATURATED set by multicasts alone                fails after the unicast from the
                                                                            saturated copy, ``read of 03 returned
                                                                            0010, expected one of 0210``
saturated_held             SATURATED loaded with each cycle's S in place    fails, ``read of 03 returned 0010,
                           of holding it; SATURATED set by every result     expected one of 0210``; fails, ``read
                           beat                                             of 03 returned 0210, expected one of
                                                                            0010``
saturated_set_edge         SATURATED set by the second beat alone           fails, ``read of 03 returned 0006,
                                                                            expected one of 0004 0002 0003 0005
                                                                            0206 0207 0208 0209``
saturated_control_clear    the clear by CONTROL bit 0 left out              fails, ``read of 03 returned 0210,
                                                                            expected one of 0010``
saturated_core_reset       the core reset of SATURATED left out             fails after the core reset, ``read of
                                                                            03 returned 0210, expected one of
                                                                            0010``
saturated_clear_meets_set  the set ahead of the clear                       fails, ``STATUS reads 0210 after a
                                                                            clear at edge 1656 to 1656 of a result
                                                                            whose first beat ends at 1655``
saturated_other_addresses  SATURATED in bit 9 of JOB_CONFIG; SATURATED in   fails, ``read of 40 returned 1f01,
                           bit 9 of every address whose low digit is 3      expected one of 1d01``; fails, ``read
                                                                            of 13 returned 0200, expected one of
                                                                            0000``
ECO rows closed            the ECO's fill with the sites of removed gates   fails, FLW-1120 with 86 gaps named
                           left out, on the patched database of eco11_3
rerouted-net list          a DEF without a NETS section                     fails, names the file
pins of the 1.1 views      release 1.0's abstract with ``ring_in[3]`` cut   fails, ``pins differ from release
                                                                            1.0's``
spare cluster distance     the 1.2 database with cluster spare_38, the one  fails, ``u_result.out_last`` 67.3 um
                           in the north-east corner, left out               from spare_39, over 40
                           (``SPARE_LEAVE_OUT``)
spare flops in scan flush  the 1.2 database with the SE of                  fails, ``spare flop spare_05_sdfh_0 SE
                           ``spare_05_sdfh_0`` moved to a scan-enable net   is not tied low``
taken spares in scan       the 1.3 database of metal13_2 with no taken      fails, ``spare flop spare_24_sdfh_0 CLK
flush                      spare named (``SCAN_TAKEN`` empty)               is not tied low``
clock report, unclocked    the 1.3 database of metal13_2 with the CLK of    fails, ``register clock pin
register                   ``spare_24_sdfh_0`` moved to an undriven net     spare_24_sdfh_0/CLK is reached by no
                                                                            clock``
metal fix operations       ``eco/saturated_fix.txt`` with the cut of        fails, ``FLW-1204 eco_44653/B1 is on
                           ``eco_44653`` B1 naming ``_23495_``              _23494_, not on _23495_``
metal fix rule check       round 1 of metal13_1, a real miss of the router  fails, one M3 corner spacing marker on
                                                                            ``_23494_``, blocked for round 2
spare map of 1.3           release 1.2's final DEF, where no spare is       fails, ``no spare is taken``
                           taken
grade constraints check    ``constraints/fast/func.sdc`` with the crossing  fails, the file differs from its
                           bound left at 943                                source (``make check-fast-constraints``)
grade ECO stage's margin   ``flow/fast/eco.tcl`` run with                   fails (exit 1), ``eco: FAIL:
                           ``ECO_HOLD_SETUP_MARGIN`` unset, and set to      ECO_HOLD_SETUP_MARGIN is not set to a
                           ``abc``                                          number``, before any design is read
straddling poll case       ``core_reset_read_poll_straddle`` on the 1.3     fails, ``read of 45 returned ab00,
                           RTL at 943 ps and on ``rtl_fast/`` at 870 ps     expected one of 0000``, torn at reset
                           and 4.0 ns, without the handshake patch          offsets 1 to 5 at 943 ps; it passes on the
                                                                            patched copies
=========================  ===============================================  ==========================================

Each SATURATED case of release 1.3 ran alone (``+test=`` with its own name)
on copies of the 1.3 RTL that each held one of the faults in its row, with the
bench of commit 5eb1844.

3. Not done
===========

The checks above have all run on the routed database of full_1 and passed
there. The SPEF test of the hand-off view writer first failed on a good
routed SPEF, because it read only the first 4 MB, which hold the name map; it
now reads the whole file. Its read loop, run alone on a SPEF with a name map
and no net, fails with "holds no net".
