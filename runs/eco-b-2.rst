.. ==============================================================
.. eco-b-2.rst  B stepping on route-7 with the zero clamp
.. ==============================================================

=========================================================
eco-b-2: B stepping on route-7 with the zero clamp
=========================================================

eco-b-2 is the B stepping's metal-only ECO on route-7's final database
(runs/route-7.rst), with the patch of commit e620a41: a mask write
whose difference is 0 or less writes 1 (interface specification,
section 9.1). It ran in the working copy with ``make eco-b``, ``make
gds-b views-b`` and ``make signoff-b CORES=6``, not on a clean clone.

Clamp
=====

Release 1.0's B needed one OR2 a lane, bit 0 OR the borrow. A zero
difference has no borrow, so the ECO now takes A's bit 0 OR the NOR of
A's bits 15 to 1, which are all 0 on a borrow. The NOR is a tree of
seven NOR2 (or a21oi with both AND inputs on one net), an inverter,
four NAND2, two NOR2 and an AND2, then the OR2 into the register, 16
single spare cells a lane, each the nearest unused one with its pins
clear of clock wires. The script evaluates each lane's tree from the
Liberty functions in 96 cases of bits 15 to 1 (zero, all ones, every
single bit set and every single bit clear, 64 random), each with bit 0
at 0 and 1, against bit 0 OR (bits 15:1 = 0). ``make eco-b-bad`` adds
a case that puts bit 1 on both inputs of lane 0's first NOR, which the
check must stop (FLW-0087).

.. code-block:: text

   lane  role      group            gap (um)  cells
   0     clamp     spare_x04_y12        26.7  nor2_1
   ...
   3     clamp     spare_x24_y02       135.8  nor2_1
   Spares left after B: 471 of 496 groups unused

The cells lie 7.6 to 135.8 um from the write data bit 0 register
(b_1_spares.rpt). The overflow logic is release 1.0's, one spare group
a lane.

Route and compare
=================

The three route rounds left no markers. Round 2 released one held net
to the next round, which routed it again to the same wires, and the DEF
comparison fails a listed net that did not change. The final stage now
takes such released nets off the list before the comparison, as the C
stepping's flow did (``compare_change`` in eco/layout_b.mk), and still
fails a rewired net that kept its wires.

.. code-block:: text

   compare: nets changed 230, listed 230
   compare: clock nets 5526, changed 0
   compare: the changed nets are exactly the listed nets

Timing of the changed endpoints (6_final_b_timing.rpt), func mode: the
write data bit 0 registers have +1.959 to +2.554 ns of setup and +0.306
to +0.357 ns of hold, the overflow flops +3.144 ns or more and the word
bit 15 registers +4.153 ns or more.

Sign-off
========

``make signoff-b CORES=6`` ends in SIGNOFF OPEN with 30 checks passed
and the size check open, as for A. Frozen passes against route-7's
database (7 of 7), the goals of 0 cells added, removed, resized and
moved pass, and equivalence of the rewired netlist with B's RTL
passes. The own checks pass: the scan flush of 8 chains, and the layer
XOR against route-7's GDS with its failing case.

.. code-block:: text

   SIGNOFF OPEN bahia_cfar-b (not signed off): 30 passed; open: size;
   not applicable: levels, faults, record
   xor: PASS 0 of 11 base layers differ, 13 of 35 metal layers changed

Setup is +0.580 ns at the slow corner and hold +0.074 ns at the fast
corner, power 105.5 mW. Not run: the kit's extra DRC rules, DRC and LVS
inside the SRAMs, glitch power. eco-b-2 is a working-copy run, so no
release stands on it.
