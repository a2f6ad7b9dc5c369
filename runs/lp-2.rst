.. ==============================================================
.. lp-2.rst  Second layout of bahia_cfar-lp: clock balance on extraction
.. ==============================================================

==============================================================
lp-2: the tree balanced again on the routed extraction
==============================================================

lp-2 is the derivative's flow with the changes that followed lp-1
(runs/lp-1.rst, section "After lp-1"), from synthesis to the final
database, in the working copy at 6 threads (12 for routing and the
ECO). Its flow inputs are those of commit 92d336f, whose ECO settings
(lp/eco.mk) do not yet use delay cells. The ECO ran twice: first with
an earlier state of lp/balance.tcl that left cells outside a level's
sizes alone, then again from the routed database with 92d336f's. The
figures below are those of the second. No sign-off run was made on
lp-2; its clock report and stage reports were read, and the changes
they call for went into lp-3 (runs/lp-3.rst).

What changed from lp-1
======================

- The core stands 15.12 um from the north and south die edges (lp-1:
  22.68, after lp-1 18.90): the worst input pin-to-cell gap at
  placement is 14.32 um (``cap_in_data[0]``), limit 20.
- Input buffers are sg13g2_buf_1 on the nearest free sites, fixed; the
  test bypass wires to the regional reset stages are buffered at
  placement; the supply straps are at A's places.
- Seven loads at most on every clock driver above the leaves; gate
  clones of 56 sinks (lp-1: 64), so 468 clones (lp-1: 337).
- The ECO sizes the tree below the trunk again on each round's
  extraction (lp/balance.tcl): distribution levels from the top, then
  the buffers behind the gates, then the leaves, one size a round where
  a cell's registers arrive more than 0.07 ns from the clock's median.

Clock
=====

``make lp-clock-report`` on lp-2's final database (extracted, slow and
fast RC):

.. code-block:: text

   clock     corner   sinks   min (ns)   max (ns)  mean (ns)  skew (ns)
   clk_core  slow     16338      2.025      2.481      2.321      0.456
   clk_core  fast     16338      0.798      0.971      0.912      0.173
   clk_cap   slow       276      1.721      1.840      1.786      0.119
   clk_cap   fast       276      0.660      0.710      0.685      0.051

Skew 0.456 ns (lp-1 0.552) and mean insertion 2.321 ns (lp-1 2.131,
target 2.2). Reading the tree stage by stage on the routed extraction
(before the ECO) gave the causes:

- The trunk had a fourth stage: every leg from the branch point (346 to
  1,009 um long) got one repeater at 1,000 um spacing, which lp-1's
  legs, all under 1,000 um, did not. That stage added about 0.2 ns to
  every sink.
- The tree stage's sizing on placement estimates had put sg13g2_buf_1
  behind gates whose leaves span up to 240 um (0.42 ns in that buffer
  on the routed wire) and sg13g2_buf_16 behind others, which slowed the
  weak gate to 0.43 ns (0.17 ns behind sg13g2_buf_8).
- Groups of a single leaf, near their distribution buffer, arrived 0.2
  to 0.3 ns before the median with the smallest buffers already in
  place, so sizing alone could not bring them in.

The ECO took the leaves' spread from 0.620 to 0.479 ns in its first
round and to 0.461 ns in its second; the ends stayed at those small
groups and at cells at the ends of their size ranges.

Stages
======

.. code-block:: text

   stage / figure                          lp-2
   tree stage: gates and clones            913 gates (468 clones); 4 trunk stages
   tree stage hold buffers                 482 + 6
   tree stage setup / hold                 +0.648 / +0.042 ns
   global route overflow                   0
   global route setup / hold               +0.497 / +0.045 ns
   detailed route markers                  0
   antenna nets after route, rounds        18 -> 0, 2
   ECO round 1: tree cells resized         729; leaf spread 0.479 ns; 381 nets routed again
   ECO round 2: tree cells resized         131; leaf spread 0.461 ns; 44 nets routed again
   final flow report setup / hold          +0.573 / +0.080 ns
   recovery (final)                        +1.302 ns
   hold buffers and delay cells (final)    709 + 2
   tree cells (final)                      3,881 buffers and 913 gates

A probe with the ECO's sizing on lp-2's final extraction (without
routing again) showed that delay cells below sg13g2_buf_1 for the
buffers behind the gates and for the leaves bring the leaves' spread
from 0.479 to 0.226 ns.

Electrical
==========

A timing run on lp-2's final database in func mode, outside sign-off,
listed max-slew misses of 3.2 ns (limit 2.51) on the SCE pins of the
clones of ``crossing[1].east.u_step_gate`` and the antenna diodes on
their net. The clones are added by the tree stage to the scan enable's
nets, which the placement repair had buffered, with the case analysis
lifted, before the clones existed. lp-3 repairs those nets at global
route in the same way.
