.. ==============================================================
.. eco-b-5.rst  B ECO on route-9 with far taps at 200 um
.. ==============================================================

=====================================================================
eco-b-5: B stepping ECO on route-9, far taps at most 200 um apart
=====================================================================

eco-b-5 runs B's metal-only ECO on route-9's final database with ``make
eco-b gds-b views-b`` and ``make signoff-b CORES=6`` in the working
copy, at the pinned thread counts. It is eco-b-4 (runs/eco-b-4.rst)
with the repeater segment at 200 um instead of 250 um, the bound that
the C stepping's repeaters keep: 200 um of minimum-width wire on one
layer stays under the antenna ratio of 200 at a small gate input, and a
metal-only change can add no diode where it does not.

Taps
====

Every tap of the overflow logic (strong count bits 0 and 1, load end and
detection load) comes from the nearest carrier of the wanted polarity if
its driver lies within 200 um of the overflow group. Otherwise the
nearest carrier of either polarity reaches the group through spare
inverters, one near each point that divides the way into equal parts of
at most 200 um, with one more where the polarity needs it. Twelve taps
needed inverters, 31 in all:

.. code-block:: text

   tap                    carrier from group   inverters
   lane 0 count bit 0     217 um               2
   lane 0 count bit 1     220 um               2
   lane 0 load end        606 um               4
   lane 1 count bit 0     733 um               3
   lane 1 count bit 1     755 um               4
   lane 1 load end        689 um               4
   lane 1 detection load  306 um               1
   lane 2 load end        473 um               2
   lane 3 count bit 0     606 um               4
   lane 3 count bit 1     600 um               2
   lane 3 load end        537 um               2
   lane 3 detection load  230 um               1

Each inverter is the nearest free one whose pins no clock wire covers by
half or more, so some stand up to 161 um from their point (b_1_spares.rpt).
The logic check sets each tap at its carrier and evaluates the inverters
with the rewired gates, and passes:

.. code-block:: text

   b logic: the rewired gates of all lanes match the B equations

Rewiring and route
==================

The rewiring changed 286 nets, 278 of them to route, and the new
endpoints met timing before routing (func setup +1.610 ns and hold
+0.099 ns or more). The route took three rounds and ended clean:

.. code-block:: text

   detailed route, round 1: 28 markers, 323 s
   round 1: released 16 nets for the next round
   detailed route, round 2: 7 markers, 289 s
   round 2: released 4 nets for the next round: _096325_ _096858_ net35881 spare_x04_y13_q
   detailed route, round 3: 0 markers, 243 s
   router markers                        0
   antenna nets                          0

The DEF comparison with A finds exactly the listed nets changed, the
286 rewired nets and 18 of the 20 released ones (two were routed again
to the same wires):

.. code-block:: text

   compare: nets changed 304, listed 304
   compare: clock nets 5767, changed 0
   compare: the changed nets are exactly the listed nets

After routing the changed endpoints read setup +1.935 ns or more and
hold +0.091 ns or more in func mode (6_final_b_timing.rpt).

Spare use
=========

Each lane takes one whole group for the overflow bit and 16 cells from
five groups for the clamp, 18.9 to 130.9 um from its write data bit 0
register, and the 31 inverters take one cell each from 31 more groups.
441 of the 496 groups stay untouched.

Sign-off
========

``make signoff-b CORES=6`` ends in SIGNOFF OPEN with 30 checks passed
and only the size check open (73,502 logic cells in B's synthesis
against at most 49,500):

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  goals        cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0
   SIGNOFF OPEN bahia_cfar-b (not signed off): 30 passed; open: size;
   not applicable: levels, faults, record

.. table:: Sign-off figures of eco-b-5 and route-9

   ==============================  ==========================  ==========================
   Figure                          eco-b-5 (B)                 route-9 (A)
   ==============================  ==========================  ==========================
   clk_core setup, slow corner     +0.385 ns                   +0.382 ns
   Hold, fast corner               +0.067 ns                   +0.065 ns
   Removal, fast corner            +0.152 ns (shift)           +0.150 ns (shift)
   Power, workload run, typical    107.2 mW (clock 53.5 mW)    107.2 mW (clock 53.5 mW)
   Static IR drop, VSS and VDD     0.154% and 0.138%           0.154% and 0.138%
   Clock skew and insertion        0.768 ns and 3.181 ns       0.769 ns and 3.174 ns
   Coverage, lines and branches    99.27% and 98.13%           99.26% and 98.11%
   Mutants caught, all, control    90% and 95%                 90% and 95%
   ==============================  ==========================  ==========================

The equivalence check proves every output, register and macro input of
B's netlist equal to B's synthesized RTL, and the rebuilt views equal the
committed ones in views/b (6 of 6). The project's own checks after the
command pass: scan flush on all 8 chains, the layer XOR against A's GDS
(0 of 11 base layers differ, 13 of 35 metal layers changed) with its
failing case, and the ECO's bad cases (a moved clock wire, the swapped
word mux legs, the clamp NOR on one bit twice, and the load end one
inverter short):

.. code-block:: text

   SCAN FLUSH PASSED: 8 chains, 40 ns shift clock
   xor: PASS 0 of 11 base layers differ, 13 of 35 metal layers changed, 107 s
   eco-b-bad: the moved clock wire failed as expected
   eco-b-bad: the swapped mux legs failed as expected
   eco-b-bad: the clamp NOR with bit 1 twice failed as expected
   eco-b-bad: the load end one inverter short failed as expected

B's LEF and SDC equal A's. Its ``clk_core`` clock-tree arcs lie about
8 ps later than A's at the slow corner, although the DEF comparison
finds no clock net changed, so the shift comes from the extraction of
the rewired wires beside the tree. eco-b-5 is a working-copy run, not
a release.
