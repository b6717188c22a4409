.. ============================================================================
.. eco_1.rst    repair on the routed database, routed clean
.. ============================================================================

======================================================
Run eco_1: repair on the routed database, routed clean
======================================================

1. Run
======

The repair stage ``flow/eco.tcl`` was run on the routed database of full_1
(``5_route.odb`` with the parasitics that its own session extracted), in a
work tree of its own, with ``ECO_REPAIR=1``, 4 threads and the arguments of
the ``eco`` target. The database then missed setup by 3.5 ps at SS in the
functional mode on three endpoints of ``u_acc[1]`` and had 39 scan enable pins
over the 0.32 ns slew limit. In full_1 the stage stopped in detailed routing
on a pin without an access point, and none of its three ways of routing again
finished clean.

The stage was then run three times. The first run routed clean but, once
extracted, timed worse than the database it started from. The second and
third runs carry every fix and differ only in comments. The second ended with
a script error after it had written its database, because its comments were
edited while it ran. The third, made from ``flow/eco.tcl`` unchanged, is the
proof run of this record.

2. Diagnosis
============

2.1 Pin without an access point
-------------------------------

A trial that loaded the routed database, removed the fillers and called the
detailed router with no repair at all stopped on the same pin as full_1::

    [INFO DRT-0176] GCELLGRID X 0 DO 399 STEP 570 ;
    [ERROR DRT-1231] Pin u_rmw.u_acc\[1\].ram_q\[62\]$_DFF_P_/SE does not have access point

The failure therefore does not come from the repair, nor from where the
changed cells were legalized. Pin access was not the cause either: the trial
found the same 15,987 access points, 13,391 of them via access, and no pin
without one, exactly as the route stage of full_1 did.

The scan enable pin of ``SDFHx1`` has an M2 bar (71.815 to 72.833 um at
y = 90.225 um in this instance), and its only access point lies at
x = 71.829 um. The wire of its net (``net7763``) comes in on M2 and is stored
as two pieces, one ending on the pin at x = 71.820 um and a stub from there to
the access point. The first pass of the detailed router works in boxes of
seven routing cells (3.990 um) from the grid origin, and 71.820 um is
18 x 3.990 um, so the split is the edge of a box of the full run's first pass.
A new session reads the wires back and puts its first pass boxes in the same
places. The box to the left of the edge then holds a wire end on the pin but
no access point of it, and the router stops.

2.2 Markers on the clock nets
-----------------------------

With the routing grid moved by half a cell (next section) the same trial ran
through, and the first pass left 523 markers, which the second pass did not
reduce::

    [INFO DRT-0176] GCELLGRID X 285 DO 399 STEP 570 ;
    [INFO DRT-0199]   Number of violations = 523.

Every one of them is a metal spacing marker on M1 (214), M2 (307) or M3 (2)
with one of the 122 clock nets that carry a non-default rule from the clock
tree stage (double spacing, default width). 336 of them are against the VDD
or VSS rails. The first in the report is typical::

    violation type: Metal Spacing
        srcs: net:VDD net:u_ingress.first_clock
        bbox = (18.3100, 88.8390) - (18.3470, 88.8660) on Layer M2

The gap is 27 nm, above the default 18 nm and below the rule's 36 nm. The
full run's router narrows such nets to the default rule next to their pins,
and that is not kept in the database, so the pieces read back are judged at
the rule's spacing. The 323 markers that stopped the third way of full_1
were of the same kind (302 of them with such a net).

2.3 Retries in one session
--------------------------

The stage answered DRT-1231 by removing the wires around the pin and calling
the router again in the same session. The log of the third way shows that
the second call started from the markers of the stopped pass::

    [ERROR DRT-1231] Pin u_rmw.u_acc\[1\].ram_q\[62\]$_DFF_P_/SE does not have access point
        Completing 60% with 323 violations.
    ...
        Completing 10% with 323 violations.

So the retries could not converge whatever wires they removed.

2.4 Timing of the repaired nets
-------------------------------

The first run with both routing fixes routed clean in four passes (485, 36,
6 and 0 markers), but the extraction of its database gave -75.2 ps at SS in
the functional mode on the enable pins of the ``u_result`` data clock gates,
and nine pins over the slew limit (worst 0.391 ns on
``u_result.u_data_gate.u_icg_split3/ENA``). The repair had run without a
parasitics estimate for the nets it changes::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

The libraries have no wire load model, so the resizer saw the new nets with
no wire at all.

3. Fix
======

The stage now does the following, and keeps its structure otherwise
(repair, legalization of new and resized cells only, incremental global
route, detailed route, fillers).

- The placement estimate is set before the extracted parasitics are read, so
  that nets changed by the repair are estimated from their Steiner trees and
  every other net keeps its extracted wires.
- For the detailed route the routing grid is moved by half a cell (285 nm),
  so that no box edge of the new session falls on a split left by the full
  run, and it is put back afterwards.
- The non-default rule is lifted from every clock net that keeps its wires
  for the detailed route, and set again afterwards. Nets routed again keep
  their rule.
- The router is called once, with the arguments of the flow's route stage,
  and the stage fails unless the last pass reports no marker. The retry loop
  and its messages are removed.

4. Results
==========

The table compares the routed database of full_1 with the database that the
stage wrote. The figures before are the stage's own lines from the
parasitics of full_1. The figures after come from an extraction of the new
database in a session of its own (``extract_parasitics`` with the platform's
rules), read the same way as the stage reads them. The slew count is that of
the stage, with both scan inputs free.

==================================  =================  =================
Figure                              full_1             eco_1
==================================  =================  =================
Setup WNS, TNS at SS (func)         -3.5, -7.3 ps      +3.5, 0.0 ps
Setup WNS at FF (func)              +199.0 ps          +197.9 ps
Setup WNS at SS, FF (scan free)     -3.5, +122.2 ps    +3.5, +146.6 ps
Hold WNS at SS, FF                  +19.4, +2.8 ps     +19.4, +2.7 ps
Pins over the slew limit            39                 0
Pins over the load limit            0                  0
Routing markers                     0                  0
==================================  =================  =================

The worst setup endpoint at SS is again ``row[46]`` of ``u_acc[1]``, now at
+3.46 ps. The repair inserted 14 buffers on 15 nets and swapped the
threshold voltage of one cell. Legalization moved the 14 buffers by 4.7 um in
all, at most 2.2 um, and 27 nets were routed again. Detailed routing cleared
the 474 markers of its first pass in three more (38, 7 and 0), in 13 minutes
after 9 minutes of pin access, for 418,093 um of wire. The stage took
25 minutes in all and placed 82,655 fillers. The second run gave the same
figures.

5. Open
=======

- The first pass of each run still counted some 480 markers with the rule
  lifted. Their kind was not recorded, because the router writes its report
  only at the end, and they were cleared within three passes.
- Routed while the rule was lifted, the 27 nets routed again keep only the
  default spacing from the clock wires beside them.
- Sign-off was not run on the new database, and no final stage, GDS or
  sign-off record was made from it.
- The comment above ``ECO_REPAIR`` in ``flow/config.mk`` still gives the
  DRT-1231 stop as the reason for the repair being off.
