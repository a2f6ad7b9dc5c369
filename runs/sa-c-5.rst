.. ==============================================================
.. sa-c-5.rst  C stepping ECO with far taps buffered, stopped
.. ==============================================================

=====================================================================
sa-c-5: C stepping ECO with far decode taps buffered, stopped
=====================================================================

sa-c-5 runs the C stepping's ECO of commit 023d1b6 on sa-4's final
database, with ``make sa-c-final`` in the working copy at the pinned
thread counts. A decode input taken from a gate of the design's logic
more than 200 um from the decode goes through a spare inverter beside
that gate (runs/sa-c-4.rst), so that sa-c-3's credit path keeps its
load.

Rewiring
========

The rewiring and its checks passed. Nine of the decode's 14 inputs came
from such gates, so the ECO used 86 spare cells (sa-c-3: 77). Before
routing, the rewired database read +0.503 ns of setup at the slow
corner (sa-c-3: +0.299 ns), and every changed endpoint passed:

.. code-block:: text

   status write decode: 9 inputs taken through a spare inverter beside their gate
   c logic: strict compares, decodes, clears, overflow next states and read selects match the C equations
   func     clear 3 register D    spare_x04_y07_sdfrbpq_1/D    2.155     0.665
   func     worst setup through the nets       u_ingress.credits[14]_reg/D    0.516

Route
=====

The local pass closed in two rounds. The crossing pass reached 0
markers in its third round but left one net over the antenna rule, so
the route stopped:

.. code-block:: text

   crossing  detailed route, round 1: 26 markers, 256 s
             detailed route, round 2: 1 markers, 183 s
             detailed route, round 3: 0 markers, 176 s
   [ERROR FLW-0102] route of the rewired nets: 0 markers, 1 antenna nets, unrouted:

   Net: u_ingress.beat_data\[39\]
     Layer: Metal3
       Cumulative area ratio:  235.54
       Required ratio:  200.00 (Cumulative area) (VIOLATED)

The net is an ingress input register's own output, 574 um across its
five pins, which the decode loads and which the crossing pass therefore
routed again whole. No diode may be added in a metal-only change, so
the net has to keep its released wires or reach its driver through a
lower layer. The C stepping is not laid out on sa-4: its last routed
database is sa-c-3's, which misses the setup goal (runs/sa-c-3.rst).
The next attempt has to take that input from a short net, for example
through a spare inverter beside the register, as the far taps now are.
