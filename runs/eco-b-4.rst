.. ==============================================================
.. eco-b-4.rst  B ECO on route-9 with far taps at 250 um, stopped
.. ==============================================================

======================================================================
eco-b-4: B ECO on route-9, far taps at 250 um, stopped before sign-off
======================================================================

eco-b-4 runs B's metal-only ECO on route-9's final database with ``make
eco-b gds-b views-b`` in the working copy, at the pinned thread counts.
It is eco-b-3 again with far taps repeated at most every 250 um
(eco/stepping_b.tcl of commit f4cef97).

Cause and fix
=============

eco-b-3 stopped on one antenna net. The overflow logic of lane 0 took
its load-end signal from a NAND4 output about 600 um from the overflow
group, and the rerouted net reached the group's NOR2 input over a long
Metal3 run (cumulative ratio about 292 against 200). A metal-only change
cannot add a diode, and the router's jumper repair did not mend it.

Every tap of the overflow logic (strong count bits 0 and 1, load end and
detection load) now comes from the nearest carrier of the wanted
polarity if its driver lies within 250 um of the overflow group.
Otherwise the nearest carrier of either polarity reaches the group
through spare inverters, one near each point that divides the way into
equal parts of at most 250 um, with one more where the polarity needs
it. The inverters come from groups that the overflow logic leaves whole.
The logic check now sets each tap at the carrier it starts from and
evaluates the inverters with the rest of the rewired gates, and a new
bad case (``short_chain``, lane 0's load end taken one inverter early)
must stop it with FLW-0086:

.. code-block:: text

   bad case: lane 0 load end taken one inverter early
   [ERROR FLW-0086] lane 0: overflow logic wrong at state 0 count 3 end 0 detection 0 amplitude 0

Nine taps needed inverters, 20 in all:

.. code-block:: text

   tap                    carrier from group   inverters
   lane 0 load end        606 um               2
   lane 1 count bit 0     733 um               3
   lane 1 count bit 1     755 um               4
   lane 1 load end        689 um               2
   lane 1 detection load  306 um               1
   lane 2 load end        473 um               2
   lane 3 count bit 0     606 um               2
   lane 3 count bit 1     600 um               2
   lane 3 load end        537 um               2

Lane 1's count bit 0 is carried only inverted, so its chain has an odd
count, as the single inverter of eco-b-3 had.

Rewiring and route
==================

The rewiring changed 264 nets, 256 of them to route, and the new
endpoints met timing before routing (func setup +1.610 ns, hold
+0.099 ns or more, A's extraction for the rest). The route took three
rounds and ended clean:

.. code-block:: text

   detailed route, round 1: 23 markers, 385 s
   round 1: released 13 nets for the next round
   detailed route, round 2: 2 markers, 244 s
   round 2: released 1 nets for the next round: spare_x04_y13_q
   detailed route, round 3: 0 markers, 239 s
   router markers                        0
   antenna nets                          0

The DEF comparison with A finds exactly the listed nets changed:

.. code-block:: text

   compare: nets changed 278, listed 278
   compare: clock nets 5767, changed 0
   compare: the changed nets are exactly the listed nets

After routing the changed endpoints read setup +1.879 ns or more and
hold +0.091 ns or more in func mode (6_final_b_timing.rpt).

Spare use
=========

Each lane takes one whole group for the overflow bit and 16 cells from
five groups for the clamp, 18.9 to 130.9 um from its write data bit 0
register, and the 20 inverters take one cell each from 20 more groups.
452 of the 496 groups stay untouched.

Stopped
=======

``make signoff-b`` rebuilt the ECO first, since the script had gained
its new bad case after the flow run began, and routed it the same way
(23, 2 and 0 markers). It was stopped in the splice, before the
sign-off proper. C's repeaters are spaced at most 200 um, the length of
minimum-width wire on one layer that stays under the antenna ratio at
an inverter's input, and 250 um does not hold that bound, although no
net broke it here. The segment was set to 200 um and B laid out again
in run eco-b-5 (runs/eco-b-5.rst).
