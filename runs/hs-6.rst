.. ==============================================================
.. hs-6.rst  Speed grade ECO with the far clock gate moved
.. ==============================================================

=====================================================================
hs-6: speed grade ECO rounds with the far clock gate moved, stopped
=====================================================================

hs-6 runs the speed grade's three ECO rounds and last repairs again on
hs-5's antenna-stage database (runs/hs-5.rst), in the working copy with
``make hs-final hs-gds hs-views hs-picture`` at the pinned thread
counts. It was stopped in its picture step, before sign-off, because
its final database misses setup.

Cause and fix
=============

hs-5 failed the clock skew goal at 0.414 ns. The latest registers
(u_ingress.u_input.skid_data, 2.554 ns at the slow corner against a
mean of 2.251 ns) hang on one clone of a hub clock gate that placement
had left 195 um from the buffer it drives. The tree above it was
traced in hs-5's final database:

.. code-block:: text

   clk_core_west_hub_3884/X     sg13g2_buf_8    1.699  at (113.3, 688.0)
   _260207__clone_453/GCLK      sg13g2_slgcp_1  2.123  at (163.2, 877.0)
   clk_core_west_hub_element_3543/X  sg13g2_buf_8  2.369  at (165.1, 684.2)
   clk_core_west_hub_leaf_3542/X     sg13g2_buf_8  2.534  at (155.0, 676.6)

The weak gate drives the 195 um itself, and the buffer behind it sees
a slow edge. Of the 926 gate-level cells of that database, 913 lie
within 25 um of their buffer, 12 within 50 um and this one 195 um
away. hs/eco.tcl now moves any gate more than HS_ECO_GATE_DISTANCE
(60 um, hs/eco.mk) from its buffer onto that buffer, legalizes it
there, and routes its clock nets again. The ECO also took the
legalization and incremental route refresh after the load repair that
the low-power derivative needed (runs/lp-5.rst).

.. code-block:: text

   eco: clock gate _260207__clone_453 moved 194.7 um onto clk_core_west_hub_element_3543

The clock report of hs-6's final database shows the move working:

.. table:: clk_core at the slow corner, clock report

   ========================  ==========  ==========
   Figure                    hs-5        hs-6
   ========================  ==========  ==========
   Latest register (ns)      2.554       2.398
   Skew (ns)                 0.434       0.279
   Port register spread      0.303       0.112
   ========================  ==========  ==========

Setup miss
==========

The final database misses setup by 0.559 ns on seven clock gate
enables of lane 3's re-run engine. Each ECO round's report read
positive slack (+0.224, +0.238 and +0.264 ns after rounds 1 to 3), but
the third round's extraction already gives -0.559 ns on the same path:
the round read -0.276 ns against its 0.25 ns margin, resized two cells
and read +0.310 ns, which its routed wires did not keep. The path runs
through an sg13g2_o21ai_1 that drives 137 fF (a clone 537 um away among
its loads) and a chain of four fanout buffers, of which the load
repairs of rounds 1 to 3 added the last three:

.. code-block:: text

   2    0.137    1.335    1.092    5.843 v _246122_/Y (sg13g2_o21ai_1)
   4    0.137    0.370    0.692    6.536 v fanout40979/X (sg13g2_buf_2)
   3    0.102    0.526    0.598    7.134 v fanout41237/X (sg13g2_buf_1)
   3    0.104    0.282    0.483    7.617 v fanout41374/X (sg13g2_buf_2)
  14    0.201    1.031    0.932    8.549 v fanout41425/X (sg13g2_buf_1)
                                   -0.559   slack (VIOLATED)

The last repairs (hs/fix.tcl) now repair setup on the third round's
extraction by sizing alone, to HS_FIX_SETUP_MARGIN (0.25 ns), before
their hold repair. Only the last repairs and the stages after them run
again (runs/hs-7.rst).
