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
are those of the interface specification. Every figure here comes from
the final database of release 1.0 or from its sign-off runs, which ended
in SIGNOFF PASS (runs/release-1.0.rst), and describes the A stepping
unless it names B. That database equals the one of run route-6 byte for
byte.

2. Outline
==========

The outline, frozen with the RTL (the block specification and plan,
section 12), is given below with its origin at the lower left corner.

.. table:: Outline, release 1.0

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
trees (16,310 and 276 sinks) are given below. The clock report
gives late arrivals at the slow corner and early ones at the fast
corner, with the 5% on-chip variation, so its figures lie about 5% off
the midway arrivals of A's sign-off run. The port skew is the largest distance
of a port register's arrival from the mean.

.. table:: Clock insertion delay and skew (ns)

   ========  =======  ===============  ==============  =============  ====================
   Clock     Corner   Mean, sign-off   Range, report   Skew, report   Port skew, sign-off
   ========  =======  ===============  ==============  =============  ====================
   clk_core  slow     3.103            2.857 to 3.584  0.727          0.235
   clk_core  typical  2.002            \-              \-             0.145
   clk_core  fast     1.389            1.156 to 1.458  0.302          0.098
   clk_cap   slow     1.317            1.208 to 1.449  0.241          0.167
   clk_cap   typical  0.858            \-              \-             0.110
   clk_cap   fast     0.603            0.499 to 0.618  0.119          0.078
   ========  =======  ===============  ==============  =============  ====================

The port skew above is in func mode, where the specification's limit is
0.5 ns. With the scan port registers counted in shift and capture mode it
is 0.306 ns on clk_core at the slow corner, against 1.2 ns. Clock slew is
at most 93.6 ps at the typical corner. The Liberty views carry each tree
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
block wire to buffers in the corridor and present up to 0.22 pF. The
clock pins present 0.127 pF (clk_core) and 0.108 pF (clk_cap).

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

Static IR drop is 0.127% (1.53 mV) on VSS and 0.126% (1.51 mV) on VDD
(A's sign-off), against the specification's limit of 3% per rail. The
analysis held every TopMetal2 pin shape at the ideal supply and drew the
105.4 mW of the bench's workload run at the typical corner, with glitch
power left out, so both figures are estimates. Dynamic drop was not
analysed.

8. Routing over the block
=========================

The abstract obstructs every layer from Metal1 to TopMetal2 over the
whole outline, and TopMetal2 is the kit's top routing layer. The chip
therefore routes no signal and no supply across the block, where the
block's own grid takes both top metals at a 37.8 um strap pitch. The
block's GDS carries its own density fill for Activ, GatPoly, Metal1 to
Metal5 and both top metals, so the chip's fill leaves the outline free.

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
(6 of 6 equal for A and for B in release 1.0). No typical-corner view
is written.

The large views stay in the build folder with the SHA-256 of the GDS and
of the final database. Those of release 1.0 are:

.. code-block:: text

   A bahia_cfar.gds (6_final.gds)  7f5f533256c951f2061a947fd6864b6d8a9ecf1dc1d8645a853adc87198eee67
   A 6_final.odb                   0eb14972e408fafcc4f84725d2b4654744ae4f57f15b7a8341c84dc6563dd898
   B bahia_cfar.gds (6_final.gds)  afdd35d855fa09f6145cbca5e717e0b5ddd80fd8fabb8a3641addf748207cdda
   B 6_final.odb                   ca7b96a81db6afee9bfd688cff1dad9c7de1ffad0196a83081a51408e64fa1b8

10. Steppings
=============

The A and B steppings do not differ at the ports. B keeps the ports,
pins, pin order, outline, placement, clock tree and every layer below
Metal1 of A, and its sign-off configuration checks each against the A
database. B changes two egress behaviours (the interface specification,
section 9). Bit 15 of each end-of-shot word carries the channel's
overflow bit instead of 0, and a mask write whose sidelobe is not below
the residual writes 1 instead of 0. B's views are in views/b: its LEF and
SDC equal A's (B's SDC keeps A's port reference registers, since B keeps
A's clock tree), and its Liberty differs from A's in 6 slow-corner and 4
fast-corner constraint values of pass-through inputs, by up to 5.9 ps,
because B's route moved two pass-through nets that lay over spare pins.

11. Spare cells
===============

Spare groups stand on a 100 um grid, so every placed cell lies within
100 um of one. Each holds a scan flop (sg13g2_sdfrbpq_1) on clk_core, the
core reset and a scan chain, and a NAND2, NOR2, AND2, OR2, AOI21, MUX2
and inverter with inputs tied low. The block has 496 groups, 3.47% of the
cell area. B wires two groups per lane (b_1_spares.rpt of B's ECO): in
each lane one whole group for the overflow bit and the OR2 of another
for the clamp. After B, 488 groups are untouched and the 4 clamp groups
keep every cell but their OR2.

12. Low-power derivative
========================

``bahia_cfar-lp`` takes A's slot: the same die, signal pins, pin order,
port budgets and modes, with the B stepping's function. Its layout is
its own, and so are its views (views/lp, run lp-3: runs/lp-3.rst).
It is released as 1.1 (runs/release-1.1.rst), whose clean-clone run
built the same final database and views as lp-3, byte for byte, so the
figures of lp-3 below are release 1.1's.
The chip balances its clock tree against these views, not A's, since
the derivative's registers clock about 1 ns earlier. The clock-tree arcs of the two views at the clock pins are
given below, rise and fall.

.. table:: Clock-tree arcs of the Liberty views (ns)

   ========  =======  ======================  ======================  ======================  ======================
   Clock     Corner   A min_clock_tree_path   A max_clock_tree_path   lp min_clock_tree_path  lp max_clock_tree_path
   ========  =======  ======================  ======================  ======================  ======================
   clk_core  slow     2.612, 2.615            3.304, 3.411            1.932, 1.838            2.223, 2.128
   clk_core  fast     1.188, 1.174            1.505, 1.551            0.835, 0.802            0.944, 0.923
   clk_cap   slow     1.048, 1.093            1.278, 1.321            1.592, 1.522            1.667, 1.607
   clk_cap   fast     0.498, 0.519            0.624, 0.645            0.679, 0.657            0.711, 0.703
   ========  =======  ======================  ======================  ======================  ======================

The clock report of lp-3 gives a clk_core mean insertion of 2.174 ns
(slow) and 0.852 ns (fast), with a skew of 0.305 and 0.104 ns and a
port register spread of 0.183 and 0.035 ns. Each clock pin drives one
sg13g2_buf_8 beside it, and the clock pins present 9.3 fF (clk_core)
and 9.1 fF (clk_cap) at the slow corner. The data, reset and test
inputs present at most 5.3 fF, each driving one sg13g2_buf_1 at its
pin.

Power in the workload run at the typical corner is 72.9 mW in lp-3,
against A's 105.4 mW. The split by group follows.

.. table:: Power by group, workload run, typical corner (mW)

   ===========================  ======  ======  ======
   Group                        A       lp-1    lp-3
   ===========================  ======  ======  ======
   Clock buffers, all levels     50.78   17.08   17.86
   Clock gates                    1.05    2.00    2.24
   Registers                     34.96   34.86   35.05
   SRAMs                          6.79    6.79    6.79
   Hold buffers                   1.07    0.78    0.50
   Data logic                    10.76   10.21   10.50
   Total                        105.43   71.71   72.95
   ===========================  ======  ======  ======

What differs from A and B at the boundary: the clock-tree arcs and
the input capacitances above and the port slacks of the views. The
pins, supply pins among them, equal A's LEF in lp-3 (401 pins; lp-1's
north-south supply pins lay 13.44 um west of A's).
The function is B's, so the end-of-shot word's bit 15 and the mask
clamp behave as section 10 gives for B.

13. Speed grade
===============

``bahia_cfar-hs`` takes A's slot: the same die, signal and supply pins,
pin order and modes as A and the derivative, with the B stepping's
function and clk_core at 140 MHz (7.143 ns). Its layout and views are
its own (views/hs). They come from release 1.2 (runs/release-1.2.rst),
whose final database is byte for byte that of run hs-4
(runs/hs-4.rst), so the figures below hold for both.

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
clock pins are clocked 0.71 to 1.03 ns before the registers' mean at
the slow corner (0.25 to 0.36 ns at the fast corner) to fit the macros'
read time. The registers arrive as the clock report below gives.

.. table:: Clock-tree arcs of the Liberty views (ns)

   ========  =======  ======================  ======================  ======================  ======================
   Clock     Corner   lp min_clock_tree_path  lp max_clock_tree_path  hs min_clock_tree_path  hs max_clock_tree_path
   ========  =======  ======================  ======================  ======================  ======================
   clk_core  slow     1.932, 1.838            2.223, 2.128            1.069, 1.067            2.118, 2.037
   clk_core  fast     0.835, 0.802            0.944, 0.923            0.509, 0.519            0.936, 0.920
   clk_cap   slow     1.592, 1.522            1.667, 1.607            1.524, 1.469            1.601, 1.520
   clk_cap   fast     0.679, 0.657            0.711, 0.703            0.651, 0.629            0.680, 0.675
   ========  =======  ======================  ======================  ======================  ======================

The clock report of hs-4 gives a clk_core mean insertion of 2.176 ns
(slow) and 0.849 ns (fast) at the registers, with a skew of 0.157 and
0.097 ns and a port register spread of 0.074 and 0.044 ns. As in the
derivative, each clock pin drives one sg13g2_buf_8 beside it. The clock
pins present 9.4 fF (clk_core) and 9.2 fF (clk_cap) at the slow corner,
and the data, reset and test inputs at most 5.5 fF.

Power in the workload run at the typical corner is 85.0 mW, against
the derivative's 72.9 mW at 120 MHz and A's 105.4 mW. Every group but
the hold buffers grows by about the ratio of the clocks (1.17). The
split by group follows
(``make power-groups-hs``, sign-off's power check alone on hs-4, and on
release 1.2's database with the same figures).

.. table:: Power by group, workload run, typical corner (mW)

   ===========================  ======  ======
   Group                        lp-3    hs-4
   ===========================  ======  ======
   Clock buffers, all levels     17.86   20.54
   Clock gates                    2.24    2.59
   Registers                     35.05   41.44
   SRAMs                          6.79    7.92
   Hold buffers                   0.50    0.25
   Data logic                    10.50   12.27
   Total                         72.95   85.02
   ===========================  ======  ======

What differs from the derivative at the boundary: the clk_core period,
the clock-tree arcs and the port slacks of the views. The pins equal A's
LEF (401 pins), and the function is B's.

14. Compact derivative
======================

``bahia_cfar-sa`` has the function, clocks, modes and port budgets of
the low-power derivative in a smaller die, for a chip whose floorplan
gives the block a smaller slot. Its layout, abstract and views are its
own (views/sa). They come from release 1.3 (runs/release-1.3.rst),
whose clean-clone run built run sa-2's final database again byte for
byte (runs/sa-2.rst), so the sa-2 figures below are also the release's.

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
0.141% (1.70 mV) of 1.2 V with the supplies at those pins.

The chip balances its clock tree against these views. The clock-tree
arcs of the low-power derivative's and the compact derivative's views
at the clock pins are given below, rise and fall.

.. table:: Clock-tree arcs of the Liberty views (ns)

   ========  =======  ======================  ======================  ======================  ======================
   Clock     Corner   lp min_clock_tree_path  lp max_clock_tree_path  sa min_clock_tree_path  sa max_clock_tree_path
   ========  =======  ======================  ======================  ======================  ======================
   clk_core  slow     1.932, 1.838            2.223, 2.128            1.909, 1.843            2.159, 2.082
   clk_core  fast     0.835, 0.802            0.944, 0.923            0.822, 0.800            0.941, 0.922
   clk_cap   slow     1.592, 1.522            1.667, 1.607            1.475, 1.418            1.578, 1.516
   clk_cap   fast     0.679, 0.657            0.711, 0.703            0.636, 0.623            0.669, 0.652
   ========  =======  ======================  ======================  ======================  ======================

The clock report of sa-2 gives a clk_core mean insertion of 2.153 ns
(slow) and 0.850 ns (fast) at the registers, with a skew of 0.262 and
0.113 ns and a port register spread of 0.069 and 0.036 ns. Each clock
pin drives one sg13g2_buf_8 beside it. The clock pins present at most
9.1 fF at the slow corner, and the data, reset and test inputs at most
5.6 fF, each driving one sg13g2_buf_1 at its pin.

Power in the workload run at the typical corner is 68.5 mW, against
the derivative's 72.9 mW. The split by group follows
(``make power-groups-sa``, sign-off's power check alone on sa-2).

.. table:: Power by group, workload run, typical corner (mW)

   ===========================  ======  ======
   Group                        lp-3    sa-2
   ===========================  ======  ======
   Clock buffers, all levels     17.86   15.88
   Clock gates                    2.24    1.85
   Registers                     35.05   33.71
   SRAMs                          6.79    6.79
   Hold buffers                   0.50    0.58
   Data logic                    10.50    9.74
   Total                         72.95   68.55
   ===========================  ======  ======

The clock buffers and the data logic take less power than the
derivative's, with shorter wires on the smaller die.

What differs from the low-power derivative at the boundary: the
outline, the pin positions, the supply straps, the clock-tree arcs and
the port slacks of the views. The function is B's.

15. C stepping of the compact derivative
========================================

``bahia_cfar-sa-c`` is a metal-only change of the compact derivative's
released layout (release 1.3). It keeps every port, pin, the outline,
the placement, the clock tree and every layer below Metal1, so the slot,
the pin windows, the supply pins and the clock-tree arcs of section 14
apply unchanged. Its abstract (views/sa_c) equals the compact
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
equal the compact derivative's. Its Liberty differs where the changed
nets run beside the ingress input registers and their clock wires.

.. table:: Liberty of the C stepping against the compact derivative

   ==============================  ==================  ==================
   Arcs                            Slow corner         Fast corner
   ==============================  ==================  ==================
   ``s_axis_*`` setup and hold     -17.2 to +17.9 ps   -10.9 to +9.4 ps
   ``s_axis_tready`` clock to Q    -39.8 to -30.1 ps   -9.0 to -5.9 ps
   ``scan_in[1]``                  +-17.2 ps           +-8.9 ps
   ``clk_core`` clock-tree arcs    +2.8 to +3.2 ps     below 1 ps
   Every other value               below 1 ps          below 1 ps
   ==============================  ==================  ==================

A chip that timed its ingress interface against the compact
derivative's views times it again against these.

16. Open items
==============

The following items are open at hand-off:

- The clk_core skew target of 0.40 ns is not met (0.727 ns at the slow
  corner); the port budgets count from the mean arrival, so the chip sees
  the port skew above, not the internal skew.
- The kit's extra DRC rules were not run.
- The SRAM macros are black boxes in DRC and LVS.
- The C stepping's crossing nets run mostly on Metal3 and not on Metal4
  and Metal5 as planned (runs/sa-c-1.rst). The abstract obstructs
  every layer over the outline (section 8), so the chip sees no
  difference.
- The C stepping's release (1.4) has not been run.
- The GDS carries the time of writing in its library and cell headers,
  so a GDS streamed again from the same database has another SHA-256.
  Compare a rebuilt GDS by layer XOR, not by checksum.
