.. ==============================================================
.. hs-2.rst  Speed grade layout with the RTL patches and the tap
.. ==============================================================

==================================================================
hs-2: layout of bahia_cfar-hs with its RTL patches and the SRAM tap
==================================================================

hs-2 is the speed grade's flow of commit 7b955f4 from synthesis to the
final database (``make hs-grt``, then ``make hs-final``, 6 threads and
12 for routing and the ECO), in the working copy, and ``make signoff-hs
CORES=12`` on it. It is the first make run of the speed grade from
committed inputs: B's patched tree with the five patches of hs/rtl,
the SRAM tap four stages shorter than the registers, the ECO's setup
margin of 0.25 ns (runs/hs-1.rst, section 5). Its sign-off run failed
on one slew item and its scan flush on seven chains. The fix followed
as a scripted repair of the fix stage, run on hs-2's third ECO round as
hs-3 (section 6). hs-2 is not the clean-clone run of release 1.2, which
has not been made.

1. Stages
=========

The stage reports are listed below. Setup is at the slow corner and
hold at the fast corner, on the placement estimate up to global route
and on the flow's extraction from the ECO on.

.. code-block:: text

   stage          end    setup    hold     recovery  overflow  markers  antenna nets  utilization
   1_synth        04:40                                                                72,578 logic cells, 16,654 flops
   3_3_dpl        04:49  -0.164   -0.168   -0.173                                      53.4%
   4_1_cts        04:53  +0.320   +0.047   +0.554                                      55.1%
   5_1_grt        05:01  +0.338   +0.048   +0.579    0                                 55.2%
   5_2_route      05:19  +0.308   -0.032   +4.272              0        35
   5_3_antenna    05:39  +0.308   -0.032   +4.271              0        1
   5_4_eco1       05:55  +0.384   +0.080   +1.069              0        0
   5_4_eco2       06:08  +0.377   +0.081   +1.079              0        0
   5_4_eco3       06:17  +0.376   +0.081   +1.078              0        0
   6_final        06:27  +0.376   +0.080   +1.078                       0

The placed database reads -0.164 ns on the SRAM read paths because its
report has ideal clocks without the tap's lead, which the placement
repair itself applied as ideal latency (+0.436 ns in that session).
Synthesis gave 569 flops more than the derivative (16,654 against
16,085), from the FIFO head registers and the partial products. The
tree stage and the ECO inserted 314 hold buffers (167 at the tree
stage, 14 at global route, 116, 11 and 2 in the three ECO rounds and 4
in the fix stage) and 2 delay cells. The fix stage buffered no SRAM
output, so the read registers stand close enough to the macro pins.

2. Census
=========

``make hs-census`` on the final database (``CENSUS_NAME=hs2_final``,
extracted, each corner with its own wire capacitance) found no failing
endpoint in any class, in any mode or corner. The worst endpoint of each
class, failing or not, is listed below: late checks (setup, recovery)
at the slow corner and early checks (hold, removal) at the fast corner,
with the late worst path. A dash is a class with no endpoint within the
dump's window (1.5 ns late, 0.5 ns early).

.. code-block:: text

   class                      late    early  worst late endpoint <- startpoint
   rst_core_n bound              -    0.176
   reset recovery            1.078    0.249  lane[2].u_lane.u_detector.leading_real[0]_reg/RESET_B <- lane_reset[2].u_reset.stage_reg/Q
   SRAM reads                0.416        -  lane[0].u_lane.bank[1].u_sram.read_data[14]_reg/D <- lane[0].u_lane.bank[1].u_sram.u_macro/A_DOUT[14]
   SRAM writes                   -    0.080
   port paths                0.903    0.080  _260368_/GATE <- m_axis_tready
   clock gate enables        0.376    0.328  _260353_/GATE <- crossing[3].east.step_first_stage_reg/Q
   hub credit return             -    0.095
   rank update               1.073    0.099  lane[0].u_lane.u_rerun.cell_rank[29]_reg/D <- lane[0].u_lane.u_rerun.u_window.lagging_below[1]_reg/Q
   window compare            1.042    0.082  lane[3].u_lane.u_rerun.u_window.next_lagging_value[6]_reg/D <- lane[3].u_lane.u_masker.word_loaded_reg/Q
   window order stage            -    0.112
   threshold select          0.987    0.102  lane[1].u_lane.u_detector.select_threshold[2]_reg/D <- lane[1].u_lane.u_detector.window_order_rank[1]_reg/Q
   lane crossing stages      0.928    0.083  lane[0].u_lane.context_detections[11]_reg/D <- crossing[1].east.u_step_gate.enable_reg/Q
   lane FIFO pop                 -    0.115
   detection capture             -    0.175
   masker product                -    0.108
   lane other                1.019    0.081  lane[2].u_lane.u_masker.state[1]_reg/D <- lane[2].u_lane.u_masker.state[2]_reg/Q
   egress other              0.991    0.110  u_egress.merged_data[7]_reg/D <- egress_word_data[83]_reg/Q
   hub other                 0.408    0.081  u_ingress.credits[4]_reg/D <- u_ingress.shot_outstanding[3]_reg/Q

Against the derivative's final database of section 1 of runs/hs-1.rst,
the classes moved as follows (worst late slack, ns). The rank update
went from +0.068 to +1.073 ns with no change to its logic.

.. code-block:: text

   class                 derivative   hs-2
   SRAM reads            -0.346       +0.416
   reset recovery        -0.078       +1.078
   clock gate enables    -0.606       +0.376
   hub credit return     -0.494       above 1.5
   lane FIFO pop         -0.703       above 1.5
   detection capture     -0.409       above 1.5
   masker product        -0.319       above 1.5
   threshold select      -0.333       +0.987
   rank update           +0.068       +1.073
   port paths            -0.075       +0.903

The worst path of the block is now a clock gate enable in lane 3
(``_260353_``, merged from two nested gates by the tree stage), fed from
the east crossing's step_first stage, at +0.376 ns.

3. Clock tree
=============

The clock report of ``make signoff-hs`` (hs/clock_report.tcl, extracted,
slow and fast RC) is listed below. The register figures leave out the
17 SRAM clock pins, which have a line of their own.

.. code-block:: text

   clock     corner   sinks   min (ns)   max (ns)  mean (ns)  skew (ns)    ports spread (ns)
   clk_core  slow     16890      2.103      2.289      2.202      0.186      169      0.062
   clk_core  fast     16890      0.805      0.895      0.856      0.090      169      0.043
   clk_cap   slow       276      1.633      1.755      1.696      0.122      274      0.063
   clk_cap   fast       276      0.626      0.671      0.647      0.045      274      0.024

   SRAM clock pins against the registers' mean arrival (lead = register mean - SRAM arrival)
   clock     corner    pins   min (ns)   max (ns)  mean (ns)   min lead   max lead
   clk_core  slow        17      1.232      1.433      1.394      0.769      0.970
   clk_core  fast        17      0.514      0.583      0.568      0.273      0.342

   SRAM paths, worst slack (ns), func mode
     write side setup, slow:    4.545  envelope_table.u_macro/A_MEN <- envelope_table.pin_enable_reg/Q
     write side hold, fast:     0.080  lane[2].u_lane.bank[1].u_sram.u_macro/B_ADDR[2] <- lane[2].u_lane.bank[1].u_sram.pin_write_address[2]_reg/Q
     read side setup, slow:     0.416  lane[0].u_lane.bank[1].u_sram.read_data[14]_reg/D <- lane[0].u_lane.bank[1].u_sram.u_macro/A_DOUT[14]
     read side hold, fast:      1.377  envelope_table.read_data[5]_reg/D <- envelope_table.u_macro/A_DOUT[5]

The lanes' SRAM pins lead their registers by 0.77 to 0.83 ns at the slow
corner and the table's by 0.97 ns, since the west hub's top buffer
stands beside the table. Every register sees 9 cells above it (8
buffers and a gate, or 9 buffers), every SRAM pin 5. The mean insertion
of 2.202 ns misses the 2.2 ns target by 2 ps in this report; sign-off's
own clock latency figure is 2.097 ns and its clk_core skew 0.177 ns.

4. Sign-off
===========

``make signoff-hs CORES=12`` ran the command and the own checks on
hs-2's final database. The command ended in SIGNOFF FAIL with 28
checks passed and two failed:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 226 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst envelope_table.u_macro/A_DIN[6] 0.6029 ns (at most 0.5952)
   FAIL  rebuilt      (views/hs not committed yet)
   figures: power_mw=84.897 setup_slack_ns=0.376 hold_slack_ns=0.0795 clock_skew_ns=0.177 clock_latency_ns=2.097
            ir_drop_pct=0.176 port_skew_ns=0.094 clock_slew_ps=129.0

The slew miss is a size-1 pin register driving the table's data input
(shift and capture read the same pin). Every other check passed: lock,
design, bench, size, placement, structure, antenna, crossings, grid,
equivalence, coverage (98.78% lines, 96.90% branches), macros,
parasitics, corners, slack (63 items), gate-level simulation (24 runs),
mutants (27 of 30 and 19 of 20), exceptions, clocks, constrained, sdc,
power, routing, IR, RTL, LVS (11 of 11) and DRC, and the seven goals.

Of the own checks, the reset check, the floorplan check (3.93% spares,
512 groups), the path report (reserves 2.030 ns on the masker write
data and 2.388 ns on the masker FIFO input) and the pin check (inputs
at most the limit, 401 pins equal to A's LEF) passed. The scan flush
failed on every clk_core chain:

.. code-block:: text

   chain expected observed load errors  result
   0         2413     none        2413  FAIL
   ...
   6         2412     none        2412  FAIL
   7          276      276           0  PASS
   SCAN FLUSH FAILED: 7 of 8 chains, 0 other checks

5. Cause of the scan flush failure
==================================

The repair stage joined each spare flop's reset to the output net of
its region's reset stage. In some regions that net feeds the reset
pins through an inverter of the tree that placement had built, so the
spares sat on the inverted reset. Every clk_core chain holds spare
flops, and a spare held in reset breaks its chain. A check with
test_mode and both reset pins held at 1 (``sta::pin_sim_logic_value``
on every RESET_B pin) read all 512 spares at 0 and all 16,654 design
registers at 1 on hs-2's repaired database, and all at 1 on the same
database repaired by the corrected stage of commit 048ee53, in which
each spare takes the net of the nearest register reset pin of its
region. That corrected repair stage has run only on hs-2's placed
database, not through the rest of the flow. Functional timing and the
bench did not show the fault, since the spares drive nothing.

6. hs-3: the fix stage on hs-2's routed database
================================================

hs-3 ran the fix stage of commit 048ee53 on hs-2's third ECO round
(``make hs-final`` with 5_4_eco3 and its extraction held as they were),
then the final stage. The stage found the 512 spares held in reset and
joined each one to the reset net of the nearest register whose reset
pin reads 1 with the reset pins inactive, and it made the drivers of 10
SRAM inputs one size stronger (the table's A_DIN[6] driver, from
0.603 ns in sign-off, among them: sg13g2_sdfrbpq_1 to _2). It routed
2,111 nets again, with 0 markers and 0 antenna nets after one round.

.. code-block:: text

   stage          setup    hold     recovery
   5_4_eco (fix)  +0.376   +0.080   -2.655
   6_final        +0.383   +0.076   -3.466

The spares' new reset nets reach registers up to about 200 um away
through leaf buffers of the reset trees, and the ECO stage repairs
neither their slew nor their recovery, so recovery fails by 3.5 ns.
hs-3 was therefore not signed off. The cause is in the repair stage,
which now places the spares on their region's register reset nets
before the reset trees are built (commit 048ee53), so the flow ran
again from that stage as hs-4 (runs/hs-4.rst). The fix stage's check of
registers held in reset stays in, and finds none when the repair stage
is right.
