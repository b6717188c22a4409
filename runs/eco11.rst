.. ============================================================================
.. eco11.rst    functional ECO runs of release 1.1
.. ============================================================================

==============================================
Runs eco11_1 to eco11_3: the MALFORMED counter
==============================================

1. Runs
=======

Each run started from release 1.0's final database (``make gds`` of the
release 1.0 sources) and the synthesis of the patched RTL with the release 1.0
settings, with 8 threads, on a machine shared with other runs. The patch step
found the same change in every run::

    [INFO FLW-1106] 16 new registers, 32 changed inputs

The changed inputs are the D pins of the 16 new ``u_ring.malformed_count``
flops and of the 16 ``u_ring.read_data`` flops. The signatures found no other
register, clock gate, macro pin or output whose function changed, and
sign-off's equivalence check later proved the result (section 4).

The synthesis of the patched RTL has 33,405 cells against 33,044 for release
1.0 in the flow's own count, 361 more. Flat synthesis mapped much of the
design anew: by gate structure alone, 2,463 register inputs of the start did
not match the new synthesis, so the patch matches logic by signatures.

2. eco11_1: repair stopped on a held pin
=========================================

The first run read the start's SPEF only for nets that the patch left alone
and estimated every touched net, the clock leaves with new flops among them,
from placement. Timing before the repair then showed misses that the start
does not have, and the resizer stopped when it tried to buffer a start net in
front of a held cell::

    eco_patch_func timing slow  setup WNS    -68.1 TNS    -1275.0 hold WNS     -4.2 TNS       -4.2
    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'place7615/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net _09272_

Fix: every start net keeps its extracted parasitics, and only new nets may
be repaired. Start cells with a pin on a new net are left free, because the
resizer cannot buffer a net in front of a held pin.

3. eco11_2: a register loaded directly
======================================

With the extracted parasitics, setup missed by 128 ps at SS on 347 job table
registers, which the patch does not change::

    eco_patch_func timing slow  setup WNS   -128.0 TNS   -17818.1 hold WNS     19.6 TNS        0.0

The patch had connected its new gates straight to the start nets that carry
their inputs. The register of ``access_address[0]`` then drove 47 pins with
33 fF at a slew of 385 ps, and the job table write decode behind it slowed
down. The repair could not mend this, since it holds every start net.

Detailed routing of the 444 changed nets converged in 18 minutes (1,233, 246,
193, 21 and 0 markers). Fill then failed the placement check::

    [INFO FLW-1116] 82982 of 83268 fill and decap cells back in place
    [WARNING DPL-0005] Overlap check failed (83055).

The placer's own fill does not see fill cells that are already placed, so it
filled every gap again over the restored start fill.

Fixes: a start net that feeds two or more new gates feeds them through a tap
buffer of its own (11 buffers), and the gaps that the new cells leave in the
freed sites are filled by the ECO script, widest cell first.

4. eco11_3: the closing run
===========================

Timing before and after the repair equals release 1.0's in the flow's
reading, so the repair changed nothing::

    eco_patch_func timing slow  setup WNS     21.5 TNS        0.0 hold WNS     19.6 TNS        0.0
    eco_patch_func timing fast  setup WNS    196.7 TNS        0.0 hold WNS      5.5 TNS        0.0
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.

The new cells stand in a patch of about 23 by 13 um in the north band, beside
the register file (magenta in the picture). The new flops form one run in
chain 3, after ``u_ring.access_is_read`` and before ``u_ring.access_pending``.

.. image:: eco11_3.png

The table gives the patch.

=====================================  =========================================
Figure                                 Value
=====================================  =========================================
Cells added                            267: 16 scan flops, 240 gates, 11 tap
                                       buffers; none by the repair
Cells removed                          138 gates of the old read-data select
Start cells moved or resized           0
Fill and decap restored                82,979 of 83,268, and 173 new ones
Nets routed again                      454
Detailed routing                       6 passes, 1,299, 243, 196, 12, 1 and 0
                                       markers, 11.5 minutes
Scan chains                            983, 983, 982, 999, 983, 983, 982, 983
Clock leaves of the new flops          clknet_leaf_1, 5, 6, 8 and 9 of clk, at
                                       most 4 new sinks each
Final report (flow, extracted)         setup +21.5 ps at SS, hold +5.5 ps at FF
                                       (release 1.0: the same)
Cells without fill, decap and taps     39,167 (release 1.0: 39,038)
=====================================  =========================================

A part of sign-off ran on this database before the release run, and every
check that ran passed: placement, size, structure, equivalence, crossings,
electrical, slack, frozen and rtl. LVS was not among them. The sites of the
removed gates were still open here, which LVS found in the first release
attempt (two n-wells without a tap). The release run fills them too, with
345 new fill and decap cells in place of 173, and is otherwise equal to this
run.

Against release 1.0's final DEF, the routed nets are 267 new nets, 138
removed ones (the outputs of the removed gates), 187 start nets whose pins
the patch changed, and 75 neighbours that the detailed router moved to clear
the markers near the new wires. The neighbours are 71 signal nets, three
nets of the scan enable tree and one clock net of the slot-state unit's gated clock,
``clknet_0_u_slot_state.payload_clock``, whose rule was lifted during the
routing and set again afterwards. The list of each kind is written to
``eco_rerouted.rpt`` by ``make eco-nets``.

5. Not checked here
===================

A change that signatures show in fewer than about one pattern in 10,000
could be missed by the patch step. Sign-off's equivalence check closes that
gap for this change. Timing of the new nets in the repair rests on placement
estimates, and of the start nets with new pins on the start's wires without
the new branches; the final report and sign-off use extracted parasitics.
