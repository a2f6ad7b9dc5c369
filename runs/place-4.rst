.. ==============================================================
.. place-4.rst  Masker and window stages, and the egress
.. ==============================================================

=====================================
place-4: masker, window and egress
=====================================

place-4 (commit 1bb4859) took two RTL changes that place-3 called for.
The masker's residual subtract and clamp were split over two more
stages, with per-bank write and read enables from registers, and the
window makes its value compares one cycle ahead of the rank update,
with the order statistic from a compare ladder. The lanes then met
timing with room, and both B-stepping reserves held.

.. code-block:: text

   reserve  masker write data  3.241 ns  lane[3].u_lane.masker_write_data[12]_reg/D
   reserve  masker FIFO input  2.521 ns  lane[1].u_lane.masker_word[24]_reg/D
   3_3_dpl  clk_core  setup  WNS -2.024 ns  TNS -17.348 ns  61 endpoints

Every failing endpoint was in the egress. The worst path, from
``u_egress.new_last`` back to itself, held 45 sg13g2_buf_1 in series
within 40 um, all named ``rebuffer*``, which repair_timing had inserted
(5.5 ns of the 9.7 ns arrival). This matches a known behaviour of the
resizer's rebuffering. Two repairs of the same placement were tried.

.. table:: Repair variants on the placement of place-4

   =========  ============================================  ============  ==============
   Run        Repair                                        clk_core WNS  clk_core TNS
   =========  ============================================  ============  ==============
   place-4    unbuffer, sizeup, swap, buffer, clone         -2.024 ns     -17.3 ns
   place-4a   unbuffer, sizeup, swap, clone (no buffering)  -1.669 ns     -25.8 ns
   place-4b   as place-4, rebuffer cells removed, again      -8.679 ns     -4969.6 ns
   =========  ============================================  ============  ==============

place-4b removed every ``rebuffer`` cell, including those that the
repair needed on long and high-fanout nets, and was rejected. place-4a
showed the cause under the buffer chain. The merged-word mux stood at
x = 1,500 um, pulled toward the west lanes, while the output registers
stood at the east pins at x = 3,070 um, so 1.5 mm of wire followed the
merge logic (m_axis_tdata[1], 9.4 ns arrival). The RTL now gives the
merged word a register slice on its way to the output registers
(commit a32a20f), and the repair keeps its full sequence.
