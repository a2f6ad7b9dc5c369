.. ==============================================================
.. place-5.rst  Merge slice and the last egress paths
.. ==============================================================

=================================
place-5: merge slice and beyond
=================================

place-5 (commit a32a20f) added the register slice between the egress
merge and the output registers. The output path of place-4 disappeared,
and repair_timing no longer built buffer chains on the egress.

.. code-block:: text

   3_3_dpl  clk_core  setup     WNS -0.494 ns  TNS -3.819 ns  30 endpoints
   3_3_dpl  clk_core  hold      WNS -0.171 ns  (SRAM B_ADDR and B_DIN, fast corner)
   3_3_dpl  resets    recovery  WNS -0.059 ns
   reserve  masker write data  3.161 ns
   reserve  masker FIFO input  2.444 ns
   scan     chain 7 (clk_cap)  276 flops, 8.7 mm (101.2 mm before the fence order)

The target of -0.42 ns was missed by 0.07 ns. The two worst groups were
the egress round robin (``u_egress.new_last`` to ``merged_data``,
-0.494 ns) and the detector's threshold select in lane 1
(``window_order_rank`` to ``select_threshold``, -0.446 ns). The round
robin searched the five sources with modulo-5 index arithmetic. Commit
f506bec gives the same order from a mask of the sources after the last
grant and a lowest-bit pick (place-6). Timing-driven global placement
was tried on the same netlist as well (place-5td).

.. table:: place-5 against its follow-ups, detailed placement

   =========  =======  ================================  ============  ============  ========
   Run        Commit   Change                            clk_core WNS  clk_core TNS  Recovery
   =========  =======  ================================  ============  ============  ========
   place-5    a32a20f  merge slice                       -0.494 ns     -3.8 ns       -0.059 ns
   place-5td  a32a20f  timing-driven global placement    +0.913 ns     0             +1.563 ns
   place-6    f506bec  round robin by masks              -0.125 ns     -0.3 ns       -0.037 ns
   =========  =======  ================================  ============  ============  ========

Timing-driven global placement gave the largest gain, so the flow now
uses it (place-7 takes both changes). Its estimate of routing overflow
at the end of global placement rose from 0.16 to 2.67, which global
routing still has to confirm.
