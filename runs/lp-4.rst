.. ==============================================================
.. lp-4.rst  Low-power derivative with the corrections, stopped
.. ==============================================================

=================================================================
lp-4: low-power derivative with the corrections, stopped in ECO 2
=================================================================

lp-4 is the low-power derivative's flow, unchanged since release 1.1,
on B's patched tree of commit e620a41, which carries both masking
corrections. It ran in the working copy with ``make lp-final lp-gds``
at the pinned thread counts, its detailed route held stopped for 24
minutes while A's and the compact derivative's flows routed.

Synthesis, placement, the tree, routing, the antenna stage and the
first ECO round completed: 0 router markers, setup +0.740 ns and hold
+0.080 ns after round 1 (5_4_eco1.rpt). The second ECO round stopped in
the setup repair that follows the load repair (lp/eco.tcl, line 54):

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'fanout40457/X' and net 'net40448' at grid (1004400, 939600): found
   route to 1 pins, expected 5

The net is driven by a fanout buffer, and the resizer found a route to
one of its five loads in the incremental global route. The compact
derivative runs the same ECO script and passed its three rounds
(runs/sa-3.rst), so a change to the script runs sa-3's ECO stages
again. The derivative is not laid out, and nothing is signed off.
