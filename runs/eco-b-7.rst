.. ==============================================================
.. eco-b-7.rst  B ECO on route-10 with the clamp along its wires
.. ==============================================================

=====================================================================
eco-b-7: B stepping ECO on route-10, clamp cells along its wires
=====================================================================

eco-b-7 runs B's metal-only ECO on route-10's final database
(ffe44d98..., runs/route-10.rst) with ``make eco-b gds-b views-b`` at
the pinned thread count of 8, then the steps of ``make signoff-b`` one
by one. It follows eco-b-6 (runs/eco-b-6.rst), whose route left one
antenna net.

Cause
=====

eco-b-6 took every clamp cell near the write data bit 0 register. In
lane 3 the write data registers lie up to 300 um apart (bit 0 at
x = 2,375 um, bit 12 at x = 2,626 um), so the first-level NOR of bits 11
and 12 took a wire of about 250 um of Metal3 on its input B, which read
205.17 against 200.

Fix
===

The clamp tree is now taken from the top down, each cell near the
centroid of the cell that it feeds and of the nets below its inputs,
and then each cell in turn moves to the free cell whose longest wire is
shortest. A wire may run 200 um into an inverter's or NOR2's input, the
bound of the far taps' repeaters, and less into a smaller gate in
proportion to the gate area that the cell LEF gives (159 um into an
AND2, 150 um into an OR2). The script stops with FLW-0097 when a wire
runs further, before any route. The longest clamp wire is now 76% of
its reach (lane 1's OR2), and a lane's clamp draws on seven to ten
groups in place of five (b_1_spares.rpt):

.. code-block:: text

   3     clamp     spare_x25_y00           -  nor2_1, longest wire 61% of its reach
   3     clamp     spare_x24_y00           -  and2_1, longest wire 66% of its reach
   3     clamp     spare_x23_y01           -  or2_1, longest wire 66% of its reach

The overflow logic, its groups and its 31 repeaters are those of
eco-b-6. A new failing case of ``make eco-b-bad`` starts lane 0's clamp
tree at lane 3's write data bit 0 register and must stop with
FLW-0097.

Rewiring and route
==================

The rewiring changed 299 nets, 291 of them to route, and the logic
check passed. The new endpoints met timing before routing (func setup
+1.683 ns, hold +0.098 ns or more). The route took three rounds and
ended clean:

.. code-block:: text

   detailed route, round 1: 27 markers, 1003 s
   round 1: released 14 nets for the next round
   detailed route, round 2: 3 markers, 863 s
   round 2: released 2 nets for the next round: _096858_ _096325_
   detailed route, round 3: 0 markers, 754 s
   router markers                        0
   antenna nets                          0

The DEF comparison with A finds exactly the listed nets changed, the
299 rewired nets and 14 of the 16 released ones:

.. code-block:: text

   compare: nets changed 313, listed 313
   compare: clock nets 5767, changed 0
   compare: the changed nets are exactly the listed nets

After routing the changed endpoints read setup +1.535 ns or more and
hold +0.093 ns or more in func mode (6_final_b_timing.rpt).

Strict antenna check
====================

``make antenna-strict-b`` on B's GDS passes. No SRAM gate is over the
ratio. The only two gates over 200 lie where A's two are, at the scan
flop input of lane 2's detector FIFO (runs/route-10.rst), so no wire of
the ECO reads over 200:

.. code-block:: text

   antenna: gates over 200          2
   antenna: gates over 220          0
   antenna: markers of other rules 0
   STANDS Ant.b_Metal3          200.2  polygon: (1427.95,522.23;1427.95,522.97;1428.08,522.97;1428.08,522.23)
   ANTENNA CHECK PASSED

Sign-off
========

The steps of ``make signoff-b`` ran one by one. ``signoff run
signoff/bahia_cfar_b.toml -j 8 --record`` ends in SIGNOFF OPEN with 30
checks passed and only the size check open (73,502 logic cells in B's
synthesis against at most 49,500):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  frozen       7 of 7 items passed, 946 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF OPEN bahia_cfar-b (not signed off): 30 passed; open: size;
   not applicable: levels, faults, record

.. table:: Sign-off figures of eco-b-7 and route-10

   ==============================  ==========================  ==========================
   Figure                          eco-b-7 (B)                 route-10 (A)
   ==============================  ==========================  ==========================
   clk_core setup, slow corner     +0.295 ns                   +0.295 ns
   Hold, fast corner               +0.057 ns                   +0.056 ns
   Power, workload run, typical    107.3 mW                    107.3 mW
   Static IR drop, VSS             0.154%                      0.154%
   Clock skew and insertion        0.775 ns and 3.179 ns       0.771 ns and 3.173 ns
   ==============================  ==========================  ==========================

The worst setup path is A's, lane 3's detector FIFO read pointer, which
B does not touch. The project's own checks pass: the scan flush on all
8 chains, the layer XOR against A's GDS with its failing cases, and the
ECO's five bad cases, the new one among them:

.. code-block:: text

   SCAN FLUSH PASSED: 8 chains, 40 ns shift clock
   xor: PASS 0 of 11 base layers differ, 13 of 35 metal layers changed, 310 s
   eco-b-bad: the moved clock wire failed as expected
   eco-b-bad: the swapped mux legs failed as expected
   eco-b-bad: the clamp NOR with bit 1 twice failed as expected
   eco-b-bad: the load end one inverter short failed as expected
   eco-b-bad: the clamp tree started at lane 3 failed as expected
   [ERROR FLW-0097] eco_b_lane0_write_bit0: a wire of spare_x10_y05_or2_1 runs 839% of its reach

B's views are rebuilt into views/b. Their LEF and SDC equal A's. eco-b-7
is a run on this machine's build folder, not a clean-clone run and not
a release.
