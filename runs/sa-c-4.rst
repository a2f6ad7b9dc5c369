.. ==============================================================
.. sa-c-4.rst  C stepping ECO with taps by wire growth, stopped
.. ==============================================================

=====================================================================
sa-c-4: C stepping ECO with taps chosen by wire growth, stopped
=====================================================================

sa-c-4 tried the tap rule that sa-c-3's record proposed (runs/sa-c-3.rst):
each input of the status write decode taken from the member of its
repeater family whose half perimeter grows least with the new load,
instead of the member with the smallest half perimeter including it.
The ECO ran again on sa-4's final database as part of ``make
signoff-sa-c``, whose last step, the ECO's failing cases, found the
script changed and rebuilt the ECO and both route passes.

The new rule took the decode's inputs from the ingress input
register's own output nets, which already run to logic up to 1,120 um
away (c_1_nets.rpt: ``u_ingress.beat_data[32]`` 1,072 um,
``u_ingress.beat_data[33]`` 1,120 um). A net that gains a load is
routed again whole, and with no diode to add, the crossing pass left
two nets over the antenna rule:

.. code-block:: text

   detailed route, round 1: 37 markers, 290 s
   detailed route, round 2: 0 markers, 211 s
   antenna nets                            2
   [ERROR FLW-0102] route of the rewired nets: 0 markers, 2 antenna nets, unrouted:

   Net: u_ingress.beat_data\[32\]
      Cumulative area ratio:  311.17
      Required ratio:  200.00 (Cumulative area) (VIOLATED)

So the smallest total half perimeter is the right measure for what the
route can take, and the rule went back to it, with a comment that says
why. For sa-c-3's setup miss, a decode input that comes from a gate of
the design's logic more than a segment (200 um) from the decode is now
taken through a spare inverter beside that gate, which drives the long
wire in its place (runs/sa-c-5.rst). A first version also carried each
such input on with repeaters every segment: its rewired database read
+0.414 ns of setup before routing, but two clear registers missed
setup by up to 0.361 ns behind the added stages, and the ECO stopped on
its own timing check (FLW-0143). With the inverter alone it read
+0.503 ns, and the clear registers +2.155 ns or more.
