.. ==============================================================
.. place-3.rst  Masker context copy and the synthesis script
.. ==============================================================

===================================
place-3: masker context and ABC
===================================

After place-2 the masker's SETUP state was among the worst paths:
``masker_bank`` drove 154 loads through the lane's per-bank context mux
into the range arithmetic (-2.04 ns in place-1, 10.4 ns unplaced).
Commit f222d0b gives the masker its own copy of the shot context,
loaded in a new PREPARE state, and moves the read-data select into the
masker. The unplaced arrival of those paths fell to 2.0 to 3.9 ns, and
a two-pass shot ends one cycle earlier.

.. code-block:: text

   3_3_dpl  clk_core  setup  WNS -0.246 ns  TNS -11.386 ns  160 endpoints
   3_3_dpl  clk_core  hold   WNS -0.171 ns  (SRAM B_ADDR and B_DIN, fast corner)
   reserve  masker write data  0.360 ns  lane[1].u_lane.masker_write_data[9]_reg/D
   reserve  masker FIFO input  2.295 ns  lane[2].u_lane.masker_word[4]_reg/D

The clk_core target of -0.42 ns was met, but the masker write data kept
only 0.36 ns of the 0.6 ns reserve that the specification asks for the
B stepping, so the RTL changed again (place-4). The remaining worst
paths were the window order stage (``real_count`` to ``window_order``,
-0.23 ns), the read-bank select of the SRAM read enables (-0.25 ns) and
the rank recurrence (-0.16 ns).

ABC's speed script was tried on the same netlists. It gave fewer cells
but no consistent gain, so the area script stays.

.. table:: ABC area against speed script, detailed placement

   ========  ======  ===========  ============  ===============
   Run       Script  Logic cells  clk_core WNS  clk_core TNS
   ========  ======  ===========  ============  ===============
   place-1   area    69,463       -2.104 ns     -2482.5 ns
   speed-1   speed   63,594       -1.809 ns     -583.9 ns
   place-3   area    68,844       -0.246 ns     -11.4 ns
   speed-3   speed   64,681       -0.727 ns     -29.7 ns
   ========  ======  ===========  ============  ===============

speed-1 also ran with the func-mode constraints that place-1 lacked, so
its gain over place-1 is not due to the script alone.
