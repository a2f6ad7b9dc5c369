.. ==============================================================
.. eco-b-6.rst  B ECO on route-10, stopped by one antenna net
.. ==============================================================

=====================================================================
eco-b-6: B stepping ECO on route-10, stopped by one antenna net
=====================================================================

eco-b-6 runs B's metal-only ECO, unchanged since eco-b-5, on route-10's
final database (runs/route-10.rst) with ``make eco-b gds-b`` in the
working copy, at the pinned thread count of 8. It stopped in the route
of the rewired nets, so no B database, GDS or sign-off stands on
route-10.

Rewiring and route
==================

The rewiring changed 286 nets, as on route-9, with spare groups chosen
by distance on route-10's placement (b_1_spares.rpt). The
route took three rounds and left no marker and no unrouted net, but one
net over the antenna ratio, which the ECO may not mend with a diode:

.. code-block:: text

   detailed route, round 1: 28 markers, 345 s
   round 1: released 14 nets for the next round
   detailed route, round 2: 3 markers, 238 s
   round 2: released 2 nets for the next round: _096858_ _096325_
   detailed route, round 3: 0 markers, 216 s
   antenna nets                          1
   [ERROR FLW-0102] route of the rewired nets: 0 markers, 1 antenna nets, unrouted:

The net is lane 3's masker write data bit 12, which the clamp taps at
the input B of the spare NOR2 in group spare_x23_y03, 72.6 um from its
write data bit 0 register:

.. code-block:: text

   Net: _050599_
     Pin:   lane\[3\].u_lane.masker_write_data\[12\]_reg/D (sg13g2_sdfrbpq_1)
     Pin:   spare_x23_y03_nor2_1/B (sg13g2_nor2_1)
       Layer: Metal3
         Partial area ratio:  205.17
         Cumulative area ratio:  207.85
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

The ECO's jumper repair before detailed routing found no net over the
ratio at global route. A second run with a jumper margin of 50% in
place of the flow's 30% found none either and routed the same net to
the same 207.85, so that change was dropped.

What is open
============

B is not rebuilt on route-10. The B of record stays eco-b-5, the ECO of
route-9, without the SRAM pin diodes. ``make antenna-strict-b`` on the
GDS of a clean-clone rebuild of eco-b-5 (final database 7e6676f2...,
equal to eco-b-5's) fails with route-9's faults:

.. code-block:: text

   antenna: gates over 200          16
   antenna: gates over 220          12
   FAIL Ant.b_Metal3            254.2  (2486.1,1393.425)
   ANTENNA CHECK FAILED

Routes that stay within the rule
with a metal-only change are still to be found: a nearer spare NOR2 for
this tap, or a repeater on the net as the far taps have, chosen by the
ECO script rather than by hand. Until then ``make signoff-b`` stops at
this route.
