.. ==============================================================
.. integration.rst  Chip integration notes for the hand-off views
.. ==============================================================

==============================
Bahia-CFAR integration notes
==============================

1. Block
========

``bahia_cfar`` enters the chip as one flat hard block in IHP SG13G2. It
holds the four detector lanes, nine SRAM macros and the 137-bit capture
pass-through, runs on two asynchronous clocks (``clk_core`` at 120 MHz
and ``clk_cap`` at 100 MHz) and has one supply pair. Its ports and modes
are those of the interface specification. Every figure here describes
the A stepping unless it names B, and comes from the final database and
sign-off of run route-10 (runs/route-10.rst) for A and of run eco-b-7
(runs/eco-b-7.rst), the metal-only ECO of route-10, for B. A has an
antenna diode at every SRAM pin. Sign-off ends in SIGNOFF OPEN for
both, with only the size check open (73,588 logic cells for A and
73,502 for B, against at most 49,500), and every other check that
applies passes.

2. Outline
==========

The outline, frozen with the RTL (the block specification and plan,
section 12), is given below with its origin at the lower left corner.

.. table:: Outline

   ==================  ===============================================================
   Figure              Value
   ==================  ===============================================================
   Die                 3,124.80 x 1,587.60 um (4,960,932 um2)
   Core                3,084.48 x 1,542.24 um, inset 20.16 um in x and 22.68 um in y
   SRAM macros         8 x RM_IHPSG13_2P_512x16_c2_bm_bist, 1 x RM_IHPSG13_1P_256x16_c2_bm_bist, 0.736 mm2
   ==================  ===============================================================

The two-port SRAMs stand in rows along the north and south core edges,
and the envelope table sits midway up the west edge. The pass-through
corridor between the west and east macro pairs is 1,394.0 um wide.

3. Pins
=======

Each interface has its own edge, as listed below. Every signal pin is a
0.2 x 0.8 um shape on the die edge, centred on a track counted from the
block's origin (Metal2 at a 0.48 um pitch in x, Metal3 at 0.42 um in y),
so an origin on that grid keeps all 399 pins on the chip's tracks.

.. table:: Signal pins by edge

   =====  ====  ======  =====================================================================  =========================================
   Edge   Pins  Layer   Ports                                                                  Span (um)
   =====  ====  ======  =====================================================================  =========================================
   West   82    Metal3  ``s_axis_*``, clocks, resets, ``scan_en``, ``test_mode``, ``scan_in``  y 287.70 to 688.80 and 878.22 to 1,299.90
   East   43    Metal3  ``m_axis_*``, ``scan_out``                                             y 294.42 to 1,293.18
   North  128   Metal2  ``cap_in_data[0]`` to ``cap_in_data[127]``                             x 1,413.60 to 1,691.52
   North  1     Metal2  ``cap_in_valid``                                                       x 1,693.92
   North  8     Metal2  ``cap_in_side[0]`` to ``cap_in_side[7]``                               x 1,695.84 to 1,711.20
   South  137   Metal2  ``cap_out_*``, each at the x of its ``cap_in`` bit (floorplan check)   x 1,413.60 to 1,711.20
   =====  ====  ======  =====================================================================  =========================================

The gap in the west span clears the envelope table and its halo. The
pass-through pins lie 1.92 or 2.40 um apart in a 300 um window centred on
the north and south edges (x = 1,412.40 to 1,712.40 um).

4. Clocks
=========

Both clock pins are on the west edge, ``clk_core`` at y = 1,166.34 um and
``clk_cap`` at y = 1,186.92 um. The insertion delay and skew of the two
trees (16,570 and 276 sinks) are given below. The clock report
gives late arrivals at the slow corner and early ones at the fast
corner, with the 5% on-chip variation, so its figures lie about 5% off
the midway arrivals of A's sign-off run. The port skew is the largest distance
of a port register's arrival from the mean.

.. table:: Clock insertion delay and skew (ns)

   ========  =======  ===============  ==============  =============  ====================
   Clock     Corner   Mean, sign-off   Range, report   Skew, report   Port skew, sign-off
   ========  =======  ===============  ==============  =============  ====================
   clk_core  slow     3.173            2.887 to 3.697  0.810          0.105
   clk_core  typical  2.039            \-              \-             0.079
   clk_core  fast     1.410            1.147 to 1.485  0.338          0.061
   clk_cap   slow     1.304            1.204 to 1.458  0.253          0.157
   clk_cap   typical  0.846            \-              \-             0.103
   clk_cap   fast     0.594            0.495 to 0.613  0.118          0.073
   ========  =======  ===============  ==============  =============  ====================

The port skew above is in func mode, where the specification's limit is
0.5 ns. With the scan port registers counted in shift and capture mode it
is 0.303 ns on clk_core at the slow corner, against 1.2 ns. Clock slew is
at most 100.2 ps at the typical corner. The Liberty views carry each tree
as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on its clock
pin, so the chip's tree can balance the block against the chip's registers.

5. Port budgets
===============

Every port delay counts from the mean clock arrival at the block's
registers, not from the clock pin (the block specification and plan,
section 9.1). The hand-off SDC of each view names as reference pins the
clock pins of two registers nearest that mean at the slow corner, one
for clk_core and one for clk_cap, so the names differ between views.
At the fast corner sign-off picks its own reference registers, so a port
slack there may differ by the arrival difference of the two. The budgets
are listed below, and every minimum delay is 0 ns.

.. table:: Maximum input and output delays (ns)

   ============================================  ========  =====  =================
   Ports                                         Clock     func   shift and capture
   ============================================  ========  =====  =================
   ``s_axis_*``                                  clk_core  3.3    10.0
   ``m_axis_*``                                  clk_core  4.2    10.0
   ``cap_in_*``                                  clk_cap   5.5    10.0
   ``cap_out_*``                                 clk_cap   4.5    10.0
   ``scan_in[6:0]``, ``scan_out[6:0]``           clk_core  2.083  10.0
   ``scan_in[7]``, ``scan_out[7]``               clk_cap   2.5    10.0
   ``rst_core_n``                                clk_core  8.333  10.0
   ``rst_cap_n``                                 clk_cap   10.0   10.0
   ============================================  ========  =====  =================

``scan_en`` and ``test_mode`` take the scan budget against both clocks.
In func mode a reset is a maximum delay to every register, with clock
latency ignored and no hold check, and in the test modes it is timed as
an input.

Sign-off assumed an sg13g2_buf_2 on every data input, an sg13g2_buf_8 on
each clock, and loads of 20 fF on the egress and pass-through outputs and
10 fF on the others. At the slow corner the data inputs present 3 to
8 fF, except most ``cap_in_data`` and ``cap_in_side`` bits, which run on
block wire to buffers in the corridor and present up to 0.19 pF. The
clock pins present 0.1256 pF (clk_core) and 0.1012 pF (clk_cap).

6. Resets
=========

Both resets are active low, asserted asynchronously and released through
a two-stage synchronizer of their own clock (the interface specification,
section 3). The two may be asserted and released in any order. The
requirements at the pins are listed below.

.. table:: Reset requirements

   ==============  ================================  =======================================  ===================================================
   Reset           Minimum low time                  Domain released                          Ports until release
   ==============  ================================  =======================================  ===================================================
   ``rst_core_n``  4 clk_core cycles, clock running  3 clk_core cycles after the rising edge  ``s_axis_tready`` and ``m_axis_tvalid`` low
   ``rst_cap_n``   4 clk_cap cycles, clock running   2 clk_cap cycles after the rising edge   ``cap_out_valid`` low, ``cap_in_valid`` not sampled
   ==============  ================================  =======================================  ===================================================

The envelope table is undefined after power up and after a core reset,
so the host writes it again. With ``test_mode`` high each reset pin
drives its domain directly.

7. Power
========

The block has one voltage domain with the pins ``VDD`` and ``VSS`` at
1.20 V nominal. The SRAM supplies (``VDD!``, ``VDDARRAY!`` and ``VSS!``)
are joined to them inside the block. The grid is listed below.

.. table:: Power grid

   ==========  ===========  ==========  ============  ==========================================================================
   Layer       Direction    Width (um)  Pitch (um)    Use
   ==========  ===========  ==========  ============  ==========================================================================
   Metal1      east-west    0.44        row           Standard-cell rails
   Metal5      east-west    2.0         20            Over each SRAM, joining its Metal4 supply pins to TopMetal1
   TopMetal1   north-south  2.2         75.6 per net  Whole block, first VSS centre at x = 33.76 um, each VDD 37.8 um east of a VSS
   TopMetal2   east-west    2.2         75.6 per net  Whole block, first VSS centre at y = 36.28 um, each VDD 37.8 um north of a VSS
   ==========  ===========  ==========  ============  ==========================================================================

The supply pins are the TopMetal2 straps (20 for VDD, 21 for VSS), each
a pin over the full width with a 2 um piece at the west and east edges,
and the TopMetal1 strap ends on the north and south edges. The IR figures
assume every TopMetal2 strap fed, so the chip joins each one at the west
or east edge with a TopMetal2 strap of its own.

Static IR drop is 0.154% (1.84 mV) on VSS and 0.138% (1.66 mV) on VDD,
against the specification's limit of 3% per rail, and B's sign-off finds
the same. The analysis held every TopMetal2 pin shape at the ideal
supply and drew the 107.3 mW of the bench's workload run at the typical
corner, with glitch power left out, so both figures are estimates.
Dynamic drop was not analysed.

8. Routing over the block
=========================

The abstract obstructs every layer from Metal1 to TopMetal2 over the
whole outline, and TopMetal2 is the kit's top routing layer. The chip
therefore routes no signal and no supply across the block, where the
block's own grid takes both top metals at a 37.8 um strap pitch. The
block's GDS carries its own density fill for Activ, Metal1 to Metal5
and both top metals, so the chip's fill leaves the outline free.
The fill places no GatPoly shapes. The cells give GatPoly 19.19 to
27.90% in every window, and the density deck passes.

9. Views and corners
====================

``make views`` writes the views listed below from the final database,
loading one corner and one mode per OpenROAD session. The slow corner is
1.08 V and 125 C with 12% more wire capacitance than the kit's nominal
extraction, and the fast corner 1.32 V and -40 C with 12% less.

.. table:: Hand-off views

   ============  =============================================================================  ============  =================================================================
   View          Files                                                                          Place         Content
   ============  =============================================================================  ============  =================================================================
   Abstract      ``bahia_cfar.lef``                                                             views/        Pins, supply straps, obstructions
   Timing model  ``bahia_cfar_slow.lib``, ``bahia_cfar_fast.lib``                               views/        func mode, one corner per session, no driver or load
   Constraints   ``bahia_cfar_func.sdc``, ``bahia_cfar_shift.sdc``, ``bahia_cfar_capture.sdc``  views/        One per mode, self-contained, reference pins of the slow corner
   Parasitics    ``bahia_cfar.spef``, ``bahia_cfar_slow.spef``, ``bahia_cfar_fast.spef``        build/views/  Nominal, and the slow and fast copies with the capacitance factor
   Netlist       ``bahia_cfar.v``                                                               build/views/  With fill and antenna cells, no supply ports
   Layout        ``bahia_cfar.gds``                                                             build/views/  With density fill and the SRAM layouts
   ============  =============================================================================  ============  =================================================================

The Liberty views are written from the func SDC without
``set_driving_cell`` and ``set_load``, because the chip times its own
drivers and loads through the model's tables. Shift and capture timing
at the chip level uses the netlist and SPEF with the mode's SDC.
``make views`` reads each SDC back in a fresh session and fails when one
of 20 sampled port slacks departs from the project's constraints.
Sign-off compares the committed views with those of the build folder
(6 of 6 equal for A and for B). No typical-corner
view is written.

The large views stay in the build folder with the SHA-256 of the GDS and
of the final database. Those of A and B are:

.. code-block:: text

   A bahia_cfar.gds (6_final.gds)  f45c6d504764072c19cf3a5e94e8bf5f9cc5d927e019294b90b009d50a031da3
   A 6_final.odb                   ffe44d985098b5f0abefbe5ee210892d21667ddea9c1b923a8978cecf1dfc82a
   B bahia_cfar.gds (6_final.gds)  6f4326b170b24e4443197f6b871f14d369fb13fc5daa47617cdbf27c6d12d309
   B 6_final.odb                   1288aad865f93ee1d1825c17a31e4820713ad9bf8a967a860769dde5b0fd8691

10. Steppings
=============

The A and B steppings do not differ at the ports. B keeps the ports,
pins, pin order, outline, placement, clock tree and every layer below
Metal1 of A, and its sign-off configuration checks each against the A
database. B changes two egress behaviours (the interface specification,
section 9). Bit 15 of each end-of-shot word carries the channel's
overflow bit instead of 0, and a mask write whose sidelobe is not below
the residual writes 1 instead of 0.

B's views are in views/b. Their LEF and SDC equal A's (B's SDC keeps A's
port reference registers, since B keeps A's clock tree). B's Liberty
keeps A's area and, within 0.1 fF, A's pin capacitances. Of the 5,902
values of its timing tables, 3,370 differ from A's at the slow corner
and 2,086 at the fast corner. The ``clk_core`` clock-tree arcs lie 6.8
to 10.8 ps later than A's at the slow corner and 4.2 to 5.4 ps later at
the fast corner, and the arcs of the ``clk_core`` ports move by up to
6.9 ps (slow) and 4.2 ps (fast). The ``clk_cap`` arcs and the ``cap_*``
ports differ by at most 0.4 ps. The clock tree's cells and wires are
A's, so the shift comes from the extraction of the wires beside it.

11. Spare cells
===============

Spare groups stand on a 100 um grid, so every placed cell lies within
100 um of one. Each holds a scan flop (sg13g2_sdfrbpq_1) on clk_core, the
core reset and a scan chain, and a NAND2, NOR2, AND2, OR2, AOI21, MUX2
and inverter with inputs tied low. The block has 496 groups, 3.40% of the
cell area.

In each lane B takes one whole group for the overflow bit and 16 single
cells for the zero clamp, which ORs A's write data bit 0 with the NOR of
its bits 15 to 1 (b_1_spares.rpt of B's ECO). A lane's write data
registers lie up to 300 um apart, so the clamp's cells are taken along
the way from them to bit 0, from unused cells whose pins no clock wire
covers by half or more, and a lane's clamp draws on seven to ten groups.
A signal that the overflow logic takes from a net whose driver lies
more than 200 um from the overflow group reaches it through spare
inverters, one near each point that divides the way into equal parts of
at most 200 um. A long new wire on a single gate input breaks the
antenna rule, and a metal-only change can add no diode, so no new wire
runs more than 200 um into an inverter's or NOR2's input, and less into
a smaller gate in proportion to its gate area. The clamp's longest wire
is 76% of that. B uses 31 inverters as repeaters, one to four on each of
12 taps. After B, 430 groups are untouched, and the clamp and repeater
groups keep every cell that B does not use. The spare cells left after
B are listed below.

.. table:: Spare cells left after B

   ==================  ==============
   Cell                Unused of 496
   ==================  ==============
   sg13g2_sdfrbpq_1    492
   sg13g2_nand2_1      476
   sg13g2_nor2_1       474
   sg13g2_and2_1       488
   sg13g2_or2_1        488
   sg13g2_a21oi_1      474
   sg13g2_mux2_1       492
   sg13g2_inv_1        457
   ==================  ==============

12. Low-power derivative
========================

``bahia_cfar-lp`` takes A's slot: the same die, signal pins, pin order,
port budgets and modes, with the B stepping's function. Its layout is
its own, and so are its views (views/lp). The derivative's figures below
come from the final database and sign-off of run lp-6 (runs/lp-6.rst).
The run comes from the working copy; release 2.0 (runs/release-2.0.rst)
rebuilt its final database byte for byte on a clean clone and signed it
off again with the same figures. Its sign-off ends in SIGNOFF OPEN with
only the size check open (73,580 logic cells against at most 49,500),
and every other check that applies passes. Run lp-7 (runs/lp-7.rst) rebuilt the same
final database byte for byte, and the same views, with the current
scripts.

The chip balances its clock tree against these views, not A's, since
the derivative's registers clock about 1 ns earlier. The clock-tree
arcs of the two views at the clock pins are given below, rise and fall.

.. table:: Clock-tree arcs of the Liberty views (ns)

   ========  =======  ======================  ======================  ======================  ======================
   Clock     Corner   A min_clock_tree_path   A max_clock_tree_path   lp min_clock_tree_path  lp max_clock_tree_path
   ========  =======  ======================  ======================  ======================  ======================
   clk_core  slow     2.638, 2.629            3.409, 3.498            2.001, 1.894            2.167, 2.102
   clk_core  fast     1.178, 1.179            1.533, 1.573            0.833, 0.803            0.945, 0.920
   clk_cap   slow     1.050, 1.094            1.291, 1.333            1.560, 1.491            1.644, 1.598
   clk_cap   fast     0.496, 0.516            0.620, 0.642            0.665, 0.642            0.708, 0.700
   ========  =======  ======================  ======================  ======================  ======================

The clock report gives a clk_core mean insertion of 2.214 ns (slow)
and 0.862 ns (fast), with a skew of 0.174 and 0.107 ns and a port
register spread of 0.065 and 0.050 ns. Each clock pin drives one
sg13g2_buf_8 beside it, and the clock pins present 9.3 fF (clk_core)
and 9.1 fF (clk_cap) at the slow corner. The data, reset and test
inputs present at most 6.0 fF (``cap_in_data[9]``). Each data, reset
and scan input drives one sg13g2_buf_1 at its pin, and ``scan_en`` and
``test_mode`` drive one sg13g2_buf_4 each.

Power in the workload run at the typical corner is 72.8 mW, against
A's 107.3 mW. The split by group below divides each sign-off run's own
power table (one row per instance) with scripts/power_groups.tcl, and
its groups add up to that run's power figures.

.. table:: Power by group, workload run, typical corner (mW)

   ===========================  ======  ======
   Group                        A       lp
   ===========================  ======  ======
   Clock buffers, all levels     52.49   17.54
   Clock gates                    1.06    2.14
   Registers                     35.19   35.21
   SRAMs                          6.79    6.79
   Hold buffers                   1.06    0.49
   Data logic                    10.65   10.60
   Total                        107.25   72.77
   ===========================  ======  ======

What differs from A and B at the boundary: the clock-tree arcs and
the input capacitances above and the port slacks of the views. The
pins, supply pins among them, equal A's LEF (401 pins, as the pin check
after sign-off finds).
The function is B's, so the end-of-shot word's bit 15 and the mask
clamp behave as section 10 gives for B.

13. Speed grade
===============

``bahia_cfar-hs`` takes A's slot: the same die, signal and supply pins,
pin order and modes as A and the derivative, with the B stepping's
function and clk_core at 140 MHz (7.143 ns). Its layout and views are
its own (views/hs). The speed grade's figures below come from the final
database and sign-off of run hs-8 (runs/hs-8.rst). The run comes from
the working copy; run hs-9 (runs/hs-9.rst) rebuilt its final database
byte for byte on a clean clone, and release 2.0 holds it. Its
sign-off ends in SIGNOFF OPEN with only the size check open (73,094
logic cells against at most 49,500), and every other check that applies
passes.

The port budgets keep their values in nanoseconds, so the neighbours
meet the same delays as at 120 MHz and the block keeps less inside.
The correlator's data must reach the pins within 3.3 ns of the mean
clock arrival at the block's registers, which leaves the block
3.593 ns (7.143 ns less 3.3 ns and 0.25 ns of uncertainty) to a
register, and ``s_axis_tready`` is valid at the pin within that much of
the edge. The egress data and ``m_axis_tvalid`` are valid at most 2.943 ns
after the edge (7.143 ns less 4.2 ns), and the packer gets the 4.2 ns
for its wire and setup, with ``m_axis_tready`` due at the pins within
4.2 ns of the edge. The scan budget in func mode is a quarter of the
period, 1.786 ns, and the ``rst_core_n`` bound is 7.143 ns. Shift and
capture keep their 40 ns period and 10 ns budgets.

The chip balances its clock tree against the speed grade's views. The
clock-tree arcs of the derivative's and the speed grade's views at the
clock pins are given below, rise and fall (A's are in section 12). The
speed grade's minimum clk_core arc is the SRAM tap's, since the 17 SRAM
clock pins are clocked 0.765 to 1.062 ns before the registers' mean at
the slow corner (0.268 to 0.384 ns at the fast corner) to fit the
macros' read time. The registers arrive as the clock report below gives.

.. table:: Clock-tree arcs of the Liberty views (ns)

   ========  =======  ======================  ======================  ======================  ======================
   Clock     Corner   lp min_clock_tree_path  lp max_clock_tree_path  hs min_clock_tree_path  hs max_clock_tree_path
   ========  =======  ======================  ======================  ======================  ======================
   clk_core  slow     2.001, 1.894            2.167, 2.102            1.136, 1.129            2.289, 2.147
   clk_core  fast     0.833, 0.803            0.945, 0.920            0.533, 0.537            0.998, 0.970
   clk_cap   slow     1.560, 1.491            1.644, 1.598            1.577, 1.510            1.665, 1.617
   clk_cap   fast     0.665, 0.642            0.708, 0.700            0.680, 0.658            0.714, 0.705
   ========  =======  ======================  ======================  ======================  ======================

The clock report gives a clk_core mean insertion of 2.278 ns (slow)
and 0.897 ns (fast) at the registers, with a skew of 0.316 and 0.121 ns
and a port register spread of 0.069 and 0.046 ns. As in the
derivative, each clock pin drives one sg13g2_buf_8 beside it. The clock
pins present 9.5 fF (clk_core) and 9.2 fF (clk_cap) at the slow corner,
and the data, reset and test inputs at most 6.0 fF (``cap_in_data[9]``).
Each data, reset and scan input drives one sg13g2_buf_1 at its pin, and
``scan_en`` and ``test_mode`` drive one sg13g2_buf_4 each.

Power in the workload run at the typical corner is 85.8 mW, against
the derivative's 72.8 mW at 120 MHz and A's 107.3 mW. The SRAMs and the
data logic grow by the ratio of the clocks (1.17), the registers by
1.18, the clock buffers by 1.20 and the clock gates by 1.24, while the
hold buffers take less. The split by group, made as in section 12,
follows.

.. table:: Power by group, workload run, typical corner (mW)

   ===========================  ======  ======
   Group                        lp      hs
   ===========================  ======  ======
   Clock buffers, all levels     17.54   21.00
   Clock gates                    2.14    2.65
   Registers                     35.21   41.64
   SRAMs                          6.79    7.92
   Hold buffers                   0.49    0.20
   Data logic                    10.60   12.37
   Total                         72.77   85.77
   ===========================  ======  ======

What differs from the derivative at the boundary: the clk_core period,
the clock-tree arcs, the input capacitances and the port slacks of the
views. The pins, supply pins among them, equal A's LEF (401 pins, as the
pin check after sign-off finds), and the function is B's.

14. Compact derivative
======================

``bahia_cfar-sa`` has the function, clocks, modes and port budgets of
the low-power derivative in a smaller die, for a chip whose floorplan
gives the block a smaller slot. Its layout, abstract and views are its
own (views/sa). The compact derivative's figures below come from the
final database and sign-off of run sa-7 (runs/sa-7.rst), which ran the
last repairs and the later stages on the third ECO round of run sa-5
(runs/sa-5.rst). The run comes from the working copy; release 2.0
(runs/release-2.0.rst) rebuilt its final database byte for byte on a
clean clone and signed it off again with the same figures. Its sign-off ends in SIGNOFF OPEN with
only the size check open (73,580 logic cells against at most 49,500),
and every other check that applies passes.

The die is 2,792.16 x 1,394.82 um (3,894,561 um2), 21.5% smaller than
A's 3,124.80 x 1,587.60 um. The slot must give that outline and the
pin windows below. The pins keep A's names, sides and order, at new
positions, as listed below (pin centres, um from the die's lower left
corner, A's in parentheses).

.. table:: Pin positions of the compact derivative

   ======  ====  ======================================  ======================================
   Edge    Pins  Compact derivative                      A
   ======  ====  ======================================  ======================================
   West      82  y 282.66 to 1,108.38, 7.56 um apart,    y 287.70 to 1,299.90, 10.08 um apart,
                 a 194 um gap at the envelope table      a 189 um gap at the envelope table
   East      43  y 288.54 to 1,102.50, 19.3 to 19.7 um   y 294.42 to 1,293.18, 23.5 to 23.9 um
   North    137  x 1,247.04 to 1,545.12, 1.92 to 2.40    x 1,413.60 to 1,711.20, 1.92 to 2.40
   South    137  the x of each north bit                 the x of each north bit
   ======  ====  ======================================  ======================================

The pass-through window is centred on the die, 1,396.08 um from each
side. The signal pins are on Metal3 (west and east) and Metal2 (north
and south), 0.8 x 0.2 um, as A's. The supply pins are the TopMetal2
straps, 74.30 um apart and 13.6 um inside the core on every side (54
shapes for VDD, 57 for VSS, as sign-off's IR check reads them), and the
TopMetal1 straps below them are 74.37 um apart. Static IR drop is
0.139% (1.67 mV) of 1.2 V with the supplies at those pins.

The chip balances its clock tree against these views. The clock-tree
arcs of the low-power derivative's and the compact derivative's views
at the clock pins are given below, rise and fall.

.. table:: Clock-tree arcs of the Liberty views (ns)

   ========  =======  ======================  ======================  ======================  ======================
   Clock     Corner   lp min_clock_tree_path  lp max_clock_tree_path  sa min_clock_tree_path  sa max_clock_tree_path
   ========  =======  ======================  ======================  ======================  ======================
   clk_core  slow     2.001, 1.894            2.167, 2.102            1.938, 1.825            2.128, 2.050
   clk_core  fast     0.833, 0.803            0.945, 0.920            0.804, 0.791            0.914, 0.897
   clk_cap   slow     1.560, 1.491            1.644, 1.598            1.469, 1.409            1.580, 1.503
   clk_cap   fast     0.665, 0.642            0.708, 0.700            0.629, 0.611            0.661, 0.640
   ========  =======  ======================  ======================  ======================  ======================

The clock report gives a clk_core mean insertion of 2.147 ns (slow)
and 0.837 ns (fast) at the registers, with a skew of 0.200 and 0.105 ns
and a port register spread of 0.070 and 0.045 ns. Each clock pin drives
one sg13g2_buf_8 beside it. The clock pins present 9.1 fF each at the
slow corner, and the data, reset and test inputs at most 5.5 fF. Each
data, reset and scan input drives one sg13g2_buf_1 at its pin, and
``scan_en`` and ``test_mode`` drive one sg13g2_buf_4 each.

Power in the workload run at the typical corner is 69.1 mW, against
the derivative's 72.8 mW. The split by group, made as in section 12,
follows.

.. table:: Power by group, workload run, typical corner (mW)

   ===========================  ======  ======
   Group                        lp      sa
   ===========================  ======  ======
   Clock buffers, all levels     17.54   16.04
   Clock gates                    2.14    1.88
   Registers                     35.21   33.99
   SRAMs                          6.79    6.79
   Hold buffers                   0.49    0.57
   Data logic                    10.60    9.82
   Total                         72.77   69.08
   ===========================  ======  ======

The clock buffers and the data logic take less power than the
derivative's, with shorter wires on the smaller die.

What differs from the low-power derivative at the boundary: the
outline, the pin positions, the supply straps, the clock-tree arcs and
the port slacks of the views. The function is B's.

15. C stepping of the compact derivative
========================================

``bahia_cfar-sa-c`` is a metal-only change of the compact derivative's
layout of section 14, laid out in run sa-c-7 (runs/sa-c-7.rst) in the
working copy; release 2.0 (runs/release-2.0.rst) rebuilt its final
database byte for byte on a clean clone and signed it off again with
the same figures. Its sign-off ends in SIGNOFF OPEN
with only the size check open (73,841 logic cells against at most
49,500), and every other check that applies passes. It keeps every
port, pin, the outline, the placement, the clock tree and every layer
below Metal1, so the slot, the pin windows and the supply pins of
section 14 apply unchanged, and its clock-tree arcs lie within 1 ps of
that section's. Its abstract (views/sa_c) equals the compact
derivative's LEF, and its SDC files equal the compact derivative's.

The C stepping changes two behaviours (the interface specification,
sections 9.3 to 9.5). A strong candidate must lie above the strong
threshold, not at it, and address 0x10 reads and clears the four
overflow bits.

15.1 Strong threshold
---------------------

After a core reset the strong threshold reads 0xFFFF, and in the C
stepping that value turns masking off, so a channel that has not been
configured never masks with the undefined envelope table. To keep the
B stepping's behaviour at a threshold ``T``, the host writes ``T - 1``
for ``T`` of 1 or more, and 0 for 0.

15.2 Overflow status register
-----------------------------

The host reads the overflow bits at address 0x10 (channel ``c`` in
data bit ``c``) and clears a channel's bit by writing 1 to its data bit.
An end-of-shot word still shows the bit in bit 15. The bits are set and
read against the stream in this order:

1. Commands are executed in stream order, so a read after a clear shows
   the bit cleared, even in the next beat.
2. A command that follows the last beat of shot ``s+1`` sees every set
   by shot ``s`` and earlier, because that beat waits for shot ``s``'s
   end-of-shot words.
3. Between a shot's last beat and its end-of-shot words, a read or a
   clear can land before or after that shot's set. The host therefore
   reads and clears after the end-of-shot words it is waiting for, for
   example after the four end-of-shot words of the shot in question have
   left the egress.

A clear and a set in one cycle leave the bit set, and the word that
sets it shows 1.

15.3 Timing views
-----------------

The C stepping's Liberty views (views/sa_c) are written from its own
final database, one corner a session, with the compact derivative's
views as the reference for the port registers. Its LEF and SDC files
equal the compact derivative's. Its Liberty differs from the compact
derivative's where the changed wires load or run beside the ports'
nets, as listed below (largest difference of any value). The status
write decode loads the ingress data nets, so the ingress inputs move
most.

.. table:: Liberty of the C stepping against the compact derivative

   ===================================  ===========  ===========
   Pins                                 Slow corner  Fast corner
   ===================================  ===========  ===========
   ``s_axis_tdata[36]``                 24.5 ps      7.1 ps
   ``s_axis_tready``                    11.3 ps      3.6 ps
   ``s_axis_tdata[24]``                 9.5 ps       2.9 ps
   ``cap_out_valid``                    5.0 ps       1.9 ps
   ``clk_core`` clock-tree arcs         0.9 ps       0.3 ps
   Every other pin                      3.2 ps       1.0 ps
   ===================================  ===========  ===========

A chip that timed its interfaces against the compact derivative's
views keeps at least these differences of margin, or times them again
against these views.

16. Open items
==============

The following items are open at hand-off:

- A's clk_core tree misses the skew target of 0.40 ns, with 0.810 ns at
  the slow corner in the clock report and 0.771 ns in sign-off. The port
  budgets count from the mean arrival, so the chip sees the port skew of
  section 4, not the internal skew.
- The kit's extra DRC rules were not run.
- The SRAM macros are black boxes in DRC and LVS.
- The C stepping's crossing nets run mostly on Metal3 and not on Metal4
  and Metal5 as planned (9.3% of their wire on Metal4 and Metal5). The
  abstract obstructs every layer over the outline (section 8), so the
  chip sees no difference.
- A's and B's layouts of record (route-10 and eco-b-7) are in no
  release and had no release-bar run. Release 2.0 holds the four
  derivatives of this hand-off, with route-9 and eco-b-5 as A and B,
  which have no SRAM pin diodes. Its release-bar runs of A and B fail on
  the size check alone, and the derivatives had none. Releases 1.0 to
  1.3 hold the design before the masking corrections.
- Sign-off's antenna check reads the SRAM abstracts, which hold neither
  the gates nor the wire inside the macros. A stricter copy of the kit's
  antenna deck on the GDS stands in (``make antenna-strict`` and
  ``antenna-strict-b``). The derivatives' flows place no SRAM pin
  diodes, and their GDS were not checked with that deck, so nets into
  and out of their SRAMs may break the antenna rule although sign-off
  passes them.
- The size check is open for every design: the netlist has about 2.2
  times the planned 33,000 cells.
- The GDS carries the time of writing in its library and cell headers,
  so a GDS streamed again from the same database has another SHA-256.
  Compare a rebuilt GDS by layer XOR, not by checksum.
