.. ==============================================================
.. place-7.rst  Placement of the trial netlist
.. ==============================================================

==============================
place-7: trial netlist placed
==============================

place-7 (commit c368342) is the trial netlist at ``REF_CELLS`` = 6 with
all nine macros, placed on the designed floorplan with timing-driven
global placement. It meets the placement targets of both clocks, and
both B-stepping reserves hold with room. The excerpts below are from
the stage reports in build/flow/reports.

.. code-block:: text

   1_synth   logic cells (no buffers or ties)  72421
             flip-flops                        16065
             std-cell area, no buffers (um2)   1309429
   2_1_floorplan  die (um)   3121.44 x 1587.60     core (um)  3081.12 x 1542.24
                  corridor (um)  1390.7            planned utilization (%)  52.0
   2_4_spares     spare groups  496                spare area (%)  4.06
   3_1_gpl        placement overflow  0.0993       routing overflow (estimate)  0.2987

   3_3_dpl   utilization (%)  52.9
   clock      check    WNS (ns)     TNS (ns)  endpoints
   clk_core   setup       1.021        0.000          0
   clk_cap    setup       2.545        0.000          0
   clk_core   hold       -0.158      -23.501        256
   clk_cap    hold        0.099        0.000          0
   resets     recovery    2.042

   Reserve paths, slow corner, setup slack (ns)
     masker write data         3.498  lane[3].u_lane.masker_write_data[6]_reg/D
     masker FIFO input         4.100  lane[0].u_lane.masker_word[20]_reg/D

   chain  clock        flops  length (mm)
   0..6   clk_core      2253 to 2256   33.7 to 40.3
   7      clk_cap        276          8.7

The worst setup path now runs from an SRAM's read data pins into the
register at the pins (+1.021 ns), as finding M4 of the plan review
intends. Timing is with ideal clocks and placement parasitics, so it
says nothing yet about the clock trees or routing.

Hold is not repaired at this stage. Its worst paths (-0.158 ns at the
fast corner) run from the SRAM pin registers into the macros' write
address and data pins, with 256 failing endpoints in all, and are left
to the clock tree stage. The floorplan check and the early sign-off run
on this database are in the CI log of this commit.
