.. ============================================================================
.. route_1.rst    first global and detailed route, stopped at the state macro
.. ============================================================================

================================================================
Run route_1: detailed routing stopped at the state macro's pins
================================================================

1. Run
======

``make grt`` and then ``make route`` were run from the tree of cts_3
(commit 5c4d567 with the stage gate of the global route reading the router's
own congestion table), with 8 threads. Global routing passed its gate. While
detailed routing ran, sign-off's structure, crossings, equiv, rtl, gatesim,
placement, macros, grid and size checks were run on the global-route
database, with the configuration's ``stage`` variable set to it.

2. Global route
===============

Global routing finished in 16 minutes without overflow. Repair at global
route fixed 526 setup endpoints, most of them on scan enable pins, and added
485 hold buffers. The table gives the stage's figures.

==================================  =================================
Figure                              5_1_grt
==================================  =================================
Overflow, every layer               0 (usage 17.7%, M6 9.0%, M7 3.1%)
Setup WNS, TNS at SS                -11.5 ps, -270.2 ps
Hold WNS at SS, FF                  +27.0 ps, +10.0 ps
Cells                               42,176
Design area and utilization         18,156 um2, 51%
==================================  =================================

The worst setup endpoints are the test enables of ring registers and clock
gates (``SE``), which the flow times at the core period because it leaves
``scan_en`` free. Sign-off holds ``scan_en`` in the functional mode.

3. Detailed route
=================

Detailed routing stopped in its first iteration after 16 minutes, with 7,522
markers at 60% of the die::

    Failed to find a path between pin u_slot_state.u_state.u_macro/rd_out[0] and source aps:
    ( 390 169 3 ) (Idx) / ( 31920 119820 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net u_slot_state.read_data\[0\] in worker of routeBox ( 27930 119700 ) ( 31920 123690 ).

All six failing nets end on the state macro. Its M4 pins are 24 nm high on a
528 nm pitch, centred 60 nm above the macro's origin, and the macro stood
with its top on the core's edge at y = 119.730 um. That left every pin
centre 18 nm off the M4 track grid (12 nm plus multiples of 48 nm), so the
router had no access point on any of its 79 pins. The accumulator macros
stand on the core's south edge at y = 2.160 um, which is on the grid, and
all their 2,136 pins were reachable.

4. Sign-off on the global-route database
========================================

The logic checks found two faults that the routed run would also have met:

- structure and crossings stopped in Yosys on the extracted netlist, because
  the nine macro clock buffers of the tree hook had the names of their own
  nets (``clkpin_u_rmw_u_acc_0_u_ram_u_macro``).
- structure listed the reserved header bits 63:17 as unread inputs and the
  reserved descriptor bits 63:30 as constant outputs.

With the nets renamed in a scratch copy, equiv, rtl, crossings, gatesim (25
items, 9 minutes), placement, macros and size passed. The grid check found
22,584 supply pins of repair and hold buffers on no net, which the final
stage of the flow connects.

5. Fixes
========

- The macro placement hook moves the state macro down onto the M4 track
  grid (to y = 119.712 um), and the floorplan check in CI now fails on any
  macro signal pin off its layer's tracks. On this database it reports the
  79 pins.
- The tree hook names each macro clock buffer's net ``clk_`` and the
  macro's path, apart from the buffer.
- The sign-off configuration lists the reserved bits under ``[[allow]]``
  with their reason.

The next run starts again from the floorplan.
