.. ============================================================================
.. full_2.rst    closing pass one, out_last clock pin over the slew limit
.. ============================================================================

===========================================================
Run full_2: closing pass, one clock pin over the slew limit
===========================================================

1. Run
======

``make gds`` ran from an empty build folder in a fresh checkout (commit
f1b58c3 for synthesis to the global route, 8 threads), followed by a whole
``signoff run`` on its final database. The run carried the first closing
changes made after full_1:

- the scan enable tree built by region before the clock tree, with a slew
  and load margin of 20% in every repair (``scan_enable_tree.tcl``);
- gate balance after the tree: late clock gates retapped on an earlier net
  of the gate tree, early ones given delay buffers, until each gate's
  register mean is near the mean of every register at FF;
- register clock pins over 50 um from their leaf buffer moved to a nearer
  leaf of the same gate;
- the scan chains reordered by clock leaf before hold repair;
- a setup margin of 20 ps in the repair after the tree and at global route.

2. Stages
=========

The table gives the stages at SS in the flow's own reading (scan inputs
free), and in the functional mode where named.

============  =======  ========  ============  ========  =====  ======  ========
Stage         WNS ps   TNS ps    Hold ps       Overflow  DRC    Cells   Area um2
                                 (SS, FF)
============  =======  ========  ============  ========  =====  ======  ========
Placement     -16.1    -35.7     \-            \-        \-     \-      \-
Clock tree    +4.9     0.0       +23.2, +10.0  \-        \-     38,745  \-
Global route  -24.8    -279.2    +26.9, +10.0  0         \-     39,035  \-
Final (func)  +19.0    0.0       +15.8, +2.6   \-        0      39,035  6,228.8
============  =======  ========  ============  ========  =====  ======  ========

Hold repair after the tree added 2,174 buffers, 426 of them last before a
scan input, against 5,639 and 3,790 in full_1. The reorder cut the leaf
changes between neighbours in the chains from 6,088 to 1,049. The gate
balance settled within 13.4 ps at FF in eight passes, and the clock report of
the tree gave a register skew of 43.9 ps at SS and 41.6 ps at FF (full_1:
84.4 and 67.4 ps routed). The worst path at global route was the egress credit
input into the ingress credit count (``out_credit`` to
``u_ingress.credits_free[7]``, -24.8 ps), which crosses the die; it met after
detailed routing. Detailed routing took 52 minutes and six iterations
(16,950, 3,226, 2,714, 162, 21 and 0 markers), for 425,427 um of wire and
426,778 vias.

3. Net names
============

The extraction of the routed database warned on the scan enable tree::

    [WARNING STA-1652] .../5_route.spef line 202003, pin scan_en_tree_2_11:132 not found.

The tree and the clock delay buffers named each buffer and its output net
alike, so the SPEF reader took the net's internal nodes for pins of the cell
and dropped their parasitics. The finishing stage now renames a net that
shares a cell's name (640 in this run), and the scripts give new nets a
``_net`` suffix.

4. Sign-off
===========

The whole sign-off run on the final database passed every check but one::

    FAIL  clocks       11 of 13 items passed, 1367 s
            fail slew/func/TT: 73.958 ps (at most 60), u_result.out_last$_SDFF_PP0_/CLK; 1 of 7868 pins over

Setup, hold, slew, capacitance and fanout passed in both modes at SS, TT and
FF (slack 36 of 36 items, electrical 13 of 13), as did parasitics, LVS,
routing, power, gate-level simulation and the bench.

5. The clock pin
================

``u_result.out_last`` is the one ungated register among the gated egress
registers at the east edge. The tree builder put it on a leaf whose buffer
stands 128 um away, and the move to a nearer leaf found none of its gate.
Two fixes were tried in the tree stage:

- a BUFx4 beside the pin, driven from the leaf: the leaf net still carried
  the whole wire, so the tree's clock report failed on another pin of that
  leaf (63.6 ps at FF on ``u_ring.job_group_table[166]``) and on insertion
  (359.2 ps at SS against 350), and the run stopped at the tree's gate;
- a BUFx12f halfway along the wire: the tree's clock report passed (worst
  52.8 ps at FF, insertion 325.4 ps at SS), and that run is full_3.

The clock report's own slew check was first seen failing on the routed
database of full_1 (63.5 ps at FF on the same pin).
