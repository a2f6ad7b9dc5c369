.. ==============================================================
.. sa-c-3.rst  C stepping ECO on sa-4, routed, setup goal missed
.. ==============================================================

=====================================================================
sa-c-3: C stepping ECO on sa-4, routed, setup goal missed
=====================================================================

sa-c-3 runs the C stepping's ECO on the compact derivative's final
database of run sa-4 (runs/sa-4.rst), with ``make sa-c-final sa-c-gds
sa-c-views sa-c-picture`` and ``make signoff-sa-c CORES=6`` in the
working copy at the pinned thread counts.

Route
=====

In sa-c-2 the router reached a spare NOR2's output, less than half of
it under a clock wire, through that wire and left two shorts that no
later round could clear (runs/sa-c-2.rst). sa_c/eco_c.tcl now takes no
spare cell whose used pins any clock wire on Metal2 crosses. That keeps
220 of the free spare cells out of the pool, against 60 before, and the
ECO still found every cell it needed (77 used). Both route passes
closed in two rounds:

.. code-block:: text

   local     detailed route, round 1: 6 markers, 202 s
             detailed route, round 2: 0 markers, 242 s
   crossing  detailed route, round 1: 30 markers, 297 s
             detailed route, round 2: 0 markers, 222 s
   compare: nets changed 198, listed 198
   compare: clock nets 4358, changed 0

Sign-off
========

``make signoff-sa-c CORES=6`` ends in SIGNOFF FAIL: the goals check
fails on setup, and size is open as for A.

.. code-block:: text

   SIGNOFF FAIL bahia_cfar-sa-c (not signed off): 29 passed; failed: goals; open: size
   fail setup_slack_ns: 0.35353 (at least 0.4)

The worst path runs from the ingress input register bit 62 to the credit
counter. It is the same path and the same wires as in sa-4, except at
one inverter, whose output the status write decode now also loads:

.. table:: The worst path of sa-c-3 against sa-4, slow corner

   ===================================  ==================  ==================
   Point                                sa-c-3              sa-4
   ===================================  ==================  ==================
   _129660_/Y (sg13g2_inv_1), load      44.6 fF, 0.659 ns   7 fF, 0.277 ns
   _129662_/Y (sg13g2_nor4_1)           0.469 ns            0.397 ns
   Slack at credits[14]                 +0.354 ns           +0.827 ns
   ===================================  ==================  ==================

The decode takes each of its 14 inputs from the member of the input's
repeater family whose wire grows least with the new load. The script
measured the half perimeter of the member's pins with the load point,
not its growth, so for bit 62 it took the inverter 770 um east of the
register, on its own short net, over the register's output net, which
already spans from the register to that inverter and would hardly have
grown. The new wire loads a path with little to spare. short_tap in
sa_c/eco_c.tcl now compares the growth, as its comment says, and the C
stepping runs again (runs/sa-c-4.rst).
