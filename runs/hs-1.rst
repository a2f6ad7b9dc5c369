.. ==============================================================
.. hs-1.rst  Census at 7.143 ns and first speed grade layout
.. ==============================================================

=================================================================
hs-1: census of the derivative at 7.143 ns and a first placement
=================================================================

The speed grade ``bahia_cfar-hs`` runs clk_core at 7.143 ns. Before any
change, the released low-power derivative was timed at that period with
the speed grade's constraints (hs/constraints), and its failing
endpoints were counted by path class. hs-1 then ran the speed grade's
flow (hs/hs.mk) on B's patched tree without RTL change, from global
placement to global route, to see which classes the flow's repair at
7.143 ns closes by itself. hs-1 ran in the working copy. Its placement
stages ran through make; the repair stage, the tree stage and global
route were then started by hand on its placed database after the
settings had changed (below), so hs-1 is not a make run from committed
inputs. Its databases decided the changes of hs-2 and are not kept.

1. Census of the derivative
===========================

``make hs-census`` times a database with hs/census.tcl, one mode a
session, both corners, and hs/census.py sorts every endpoint under the
speed grade's targets (setup and recovery +0.150 ns, hold and removal
+0.030 ns) into classes by its start and end point. Each endpoint
counts once, at its worst mode and corner. Two databases of release 1.1
(build/lp/flow, final database 97c70551...2fd) were timed:

- the placed database (3_3_dpl) with ideal clocks on the placement
  estimate (``CENSUS_ODB=build/lp/flow/3_3_dpl.odb``), and
- the final database with propagated clocks on its extraction, each
  corner with its own wire capacitance (the default).

The failing endpoints by class on the final database are listed below.

.. code-block:: text

   class                  count    worst  mode     corner check        endpoint <- startpoint
   rst_core_n bound           0        -
   reset recovery            18   -0.078  func     slow   recovery     spare_x00_y07_sdfrbpq_1/RESET_B <- lane_reset[3].u_reset.stage_reg/Q
   SRAM reads               128   -0.346  func     slow   setup        lane[3].u_lane.bank[0].u_sram.read_data[0]_reg/D <- lane[3].u_lane.bank[0].u_sram.u_macro/A_DOUT[0]
   SRAM writes                0        -
   port paths                13   -0.075  func     slow   setup        m_axis_tdata[16]_reg/D <- m_axis_tready
   clock gate enables        35   -0.606  func     slow   setup        _261666_/GATE <- credit_return[0]_reg/Q
   hub credit return         52   -0.494  func     slow   setup        envelope_table.write_data[14]_reg/D <- credit_return[0]_reg/Q
   rank update                2    0.068  func     slow   setup        lane[0].u_lane.u_detector.cell_rank[22]_reg/D <- lane[0].u_lane.u_detector.u_window.leading_below[0]_reg/Q
   window compare             0        -
   window order stage         0        -
   threshold select          13   -0.333  func     slow   setup        lane[3].u_lane.u_detector.select_threshold[15]_reg/D <- lane[3].u_lane.u_detector.window_order_rank[3]_reg/Q
   lane crossing stages       0        -
   lane FIFO pop             28   -0.703  func     slow   setup        lane[1].u_lane.u_detector_fifo.count[4]_reg/D <- lane[1].u_lane.u_masker_fifo.read_pointer[0]_reg/Q
   detection capture         56   -0.409  func     slow   setup        lane[1].u_lane.target_bin[25]_reg/D <- lane[1].u_lane.detector_tag[1]_reg/Q
   masker product            17   -0.319  func     slow   setup        lane[0].u_lane.u_masker.product_high[22]_reg/D <- lane[0].u_lane.u_masker.target_value[1]_reg/Q
   lane other                 0        -
   egress other               3    0.095  func     slow   setup        u_egress.merged_data[32]_reg/D <- egress_word_data[83]_reg/Q
   hub other                  1   -0.066  func     slow   setup        u_ingress.credits[4]_reg/D <- u_ingress.credits[0]_reg/Q
   total                    366

The placed database with ideal clocks separates logic depth from the
clock tree and the wires. Its classes are listed below. Hold and the
SRAM write pins are not yet repaired at that stage, so its hold rows
count only what the later stages must repair.

.. code-block:: text

   class                  count    worst  mode     corner check        endpoint <- startpoint
   rst_core_n bound           0        -
   reset recovery           139   -0.506  func     slow   recovery     spare_x31_y11_sdfrbpq_1/RESET_B <- lane_reset[3].u_reset.stage_reg/Q
   SRAM reads               128   -0.162  func     slow   setup        lane[1].u_lane.bank[1].u_sram.read_data[1]_reg/D <- lane[1].u_lane.bank[1].u_sram.u_macro/A_DOUT[1]
   SRAM writes              283   -0.365  capture  slow   hold         lane[3].u_lane.bank[1].u_sram.u_macro/B_ADDR[4] <- lane[3].u_lane.bank[1].u_sram.pin_write_address[4]_reg/Q
   port paths                13   -0.141  func     slow   setup        m_axis_tdata[16]_reg/D <- m_axis_tready
   clock gate enables         2   -0.034  func     slow   setup        lane[3].u_lane.u_rerun.u_clock_gate.u_cell/GATE <- lane_reset[3].u_reset.stage_reg/Q
   hub credit return        129   -0.963  func     slow   setup        envelope_table.write_data[10]_reg/D <- credit_return[5]_reg/Q
   rank update                0        -
   threshold select           0        -
   lane FIFO pop              4   -0.032  func     slow   setup        lane[1].u_lane.u_detector_fifo.count[4]_reg/D <- lane[1].u_lane.u_masker_fifo.read_pointer[0]_reg/Q
   detection capture         12    0.011  func     slow   setup        lane[1].u_lane.target_bin[0]_reg/D <- lane[1].u_lane.detector_tag[1]_reg/Q
   masker product            11   -0.112  func     slow   setup        lane[0].u_lane.u_masker.product_high[22]_reg/D <- lane[0].u_lane.u_masker.target_value[1]_reg/Q
   total                    721

The classes with no failing endpoint on either database (window
compare, window order stage, lane crossing stages, lane, egress and hub
others) are left out of the second table. Shift and capture mode fail
nowhere in setup or recovery, since their clocks run at 40 ns. On the
final database, hold is at least +0.071 ns, output hold +0.149 ns and
removal +0.092 ns at the fast corner in every mode.

2. Rank update
==============

The sorted-window rank update is a one-cycle recurrence with no stage
left to give. It reads +0.877 ns with ideal clocks on the placed
database and +0.068 ns on the final one. On the final path the capture
gate's clone clocks the rank registers 0.22 ns before the compare
gate clocks the launching register, and one node of the rank adder
carries 1.0 ns of slew (sg13g2_nor2_1 driving 79 fF), because the
derivative's repair at 8.333 ns had no reason to size it. The update
itself has 0.73 ns in hand at 7.143 ns, so it is not redesigned. Its
miss on the final database is a matter of the tree's balance and of
repair at the speed grade's period.

3. Causes and fixes by class
============================

The worst path of each class (report_checks on the final database) and
its ideal-clock slack give the cause. The table below gives the fix that
each class received.

.. code-block:: text

   class                 ideal   final   cause                                         fix
   SRAM reads            -0.162  -0.346  macro clock-to-output 6.77 ns at the pin      SRAM clock tap, early by design (hs/cts.tcl)
   reset recovery        -0.506  -0.078  every spare flop on lane 3's reset net        spares on the nearest region's reset (hs/repair.tcl)
   hub credit return     -0.963  -0.494  returned credit spent in the same cycle       registered credit flag (01_ingress_credit)
   clock gate enables    -0.034  -0.606  credit return, lane reset on gate enables      01_ingress_credit, 03_engine_gate
   lane FIFO pop         -0.032  -0.703  FIFO head as a read mux behind the pointer    registered head (02_fifo_head)
   detection capture     +0.011  -0.409  bank bit ahead of the target compares         compares per bank (04_target_capture)
   masker product        -0.112  -0.319  16x8 products mapped as ripple arrays         partial products by nibble (05_masker_product)
   threshold select      >0.15   -0.333  size-1 cells on 50 to 65 fF nets              repair at 7.143 ns
   rank update           +0.877  +0.068  gate clone skew, size-1 cells                 repair at 7.143 ns
   port paths            -0.141  -0.075  m_axis_tready on 33 output register enables   repair at 7.143 ns; s_axis_tvalid by 01

The RTL patches are in hs/rtl and apply in name order on B's patched
tree (``make hs-tree``). Each one changes only the timing of its path.
With all five, the bench (tb/ with B's bench patch, unchanged) passes
every run at 7.143 ns with ``FIGURE shot_cycles 520`` and ``FIGURE
latency_cycles 470``, as B's tree does, and ``signoff run
signoff/bahia_cfar_hs.toml --only lock,design,bench,coverage,mutants``
passed (coverage 3 of 3, mutants 2 of 2, the same survivors as B's tree).

- 01_ingress_credit: a credit that a lane returns is spent from the next
  cycle on. The flag that every lane has a credit is a register, loaded
  from the next counts, so the return registers up to 600 um away feed
  only the counters and that flag. The ingress slice's data registers
  load in every free cycle, so ``s_axis_tvalid`` reaches only the valid
  flags and not the data registers' clock gates.
- 02_fifo_head: each FIFO keeps its head, empty and full flags in
  registers, loaded with the next head on a push or pop. The ports show
  the same values in every cycle.
- 03_engine_gate: the engine's clock gate opens during reset through a
  local register that follows the lane reset, instead of the lane's
  reset net itself.
- 04_target_capture: the target updates are worked out for both banks
  from their own registers, and the result's bank bit only enables the
  loads.
- 05_masker_product: the products of each byte of the residual by each
  nibble of the envelope are registered and added in the next stage.

4. hs-1 layout
==============

hs-1 placed B's tree at 7.143 ns with A's floorplan and the derivative's
scripts. Its placement repair failed to apply the SRAM lead as ideal
latency (the pin names were not found), so it ran with the SRAM read
paths at -0.164 ns. The tree stage hung the SRAM clock pins of each
region on a tap three stages shorter than the registers' path below the
region's top. The stage reports are listed below (slow corner setup,
fast corner hold; global route on its own parasitics).

.. code-block:: text

   stage            setup WNS   hold WNS   recovery   overflow   utilization
   3_3_dpl          -0.164      -0.166     -0.749                52.9%
   4_1_cts          +0.169      +0.030     +0.654                54.5%
   5_1_grt          -0.253      +0.045     +0.897     0          54.7%

``make hs-clock-report`` on the tree stage (placement estimate) gave a
clk_core mean insertion of 2.758 ns and a skew of 0.647 ns at the slow
corner. The derivative's tree stage read 2.729 and 0.562 ns on the same
estimate and ended at 2.174 and 0.305 ns on its extraction. The SRAM
pins arrived 0.484 to 0.867 ns before the registers' mean (the lanes
0.48 to 0.59 ns, the table 0.87 ns).

The census of hs-1's global route database (placement estimate,
``CENSUS_ODB=build/hs/hs1/5_1_grt.odb``) left one failing setup class,
the SRAM reads, at +0.097 ns on lane 2 (8 endpoints under +0.15 ns).
Every class of section 1 that the RTL patches address passed without
them: the repair at 7.143 ns sized the paths that lp-3 had left at size
one. Hold misses at the fast corner (worst -0.157 ns on a scan input)
are left to the ECO, as in the derivative.

5. Changes for hs-2
===================

- The SRAM tap is one stage shorter: one sg13g2_buf_8 behind the
  region's top distribution buffer, four stages fewer than the
  registers (HS_SRAM_TAP_LEAD = 4), for the +0.097 ns read path.
- The placement repair takes the SRAM lead as ideal latency on the pins
  that ``get_pins -hierarchical`` finds, and stops unless it finds 17.
- The buffers that had driven only spare resets are removed once the
  spares move to their region's net.
- The ECO repairs setup to 0.25 ns (the derivative's 0.45 ns was set
  for 8.333 ns).
- The five RTL patches, since the classes they address showed logic
  depth with ideal clocks or stood on a cause that sizing leaves in
  place (a same-cycle credit, a read mux, a bank select).
