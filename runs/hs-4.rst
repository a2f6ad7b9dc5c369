.. ==============================================================
.. hs-4.rst  Speed grade layout with the corrected spare resets
.. ==============================================================

==================================================================
hs-4: bahia_cfar-hs with the spare resets on their regions' trees
==================================================================

hs-4 is the speed grade's flow of commit 048ee53 (``make hs-final``, 6
threads and 12 for routing and the ECO) in the working copy, then
``make hs-gds hs-views hs-picture`` and ``make signoff-hs CORES=12``.
make redid every stage from the placement repair on, whose script had
changed since hs-2; synthesis to global placement are hs-2's, made from
the same inputs (runs/hs-2.rst). The flow ran from 07:25 to 09:05 UTC.
hs-4 is not the clean-clone run of release 1.2, which came later and
built the same final database byte for byte (runs/release-1.2.rst).

1. What changed from hs-2
=========================

- The repair stage joins each spare flop's reset to the net of the
  nearest register reset pin of its region, before placement repair
  builds the reset trees. With test_mode and the reset pins held at 1,
  all 512 spares and 16,654 design registers then read 1 on their
  RESET_B pins, where hs-2 had the 512 spares at 0.
- The fix stage checks every RESET_B pin the same way and found no
  register held in reset. It made the drivers of 5 SRAM inputs over
  0.50 ns of slew one size stronger (the table's A_DIN[6] driver among
  them) and 18 leaves stronger for clock slew.

2. Stages
=========

The stage reports are listed below, with setup at the slow corner and
hold at the fast corner.

.. code-block:: text

   stage          end    setup    hold     recovery  overflow  markers  antenna nets  utilization
   3_2_repair     07:27  +0.436   +0.093   +0.076                                      53.5%
   3_3_dpl        07:28  -0.164   -0.168   -1.170                                      53.5%
   4_1_cts        07:32  +0.320   +0.047   +0.505                                      55.1%
   5_1_grt        07:37  +0.338   +0.049   +0.694    0                                 55.2%
   5_2_route      07:52  +0.308   -0.032   +3.892              0        17
   5_3_antenna    08:04  +0.308   -0.032   +3.892              0        0
   5_4_eco1       08:25  +0.354   +0.080   +1.075              0        0
   5_4_eco2       08:40  +0.317   +0.080   +1.090              0        0
   5_4_eco3       08:54  +0.274   +0.080   +1.082              0        0
   5_4_eco (fix)  09:03  +0.274   +0.080   +1.082              0        0
   6_final        09:05  +0.274   +0.060   +1.082                       0

The placed database's report has ideal clocks without the SRAM lead and
before the tree stage's recovery repair, so its setup and recovery rows
are not those of the layout. The tree stage and the ECO inserted 322
hold buffers (167 at the tree stage, 13 at global route, 125, 16 and 1
in the three ECO rounds) and 2 delay cells, against the target of fewer
than 1,000. No SRAM output was buffered.

3. Census
=========

``make hs-census CENSUS_ODB=build/hs/flow/6_final.odb
CENSUS_NAME=hs4_final`` found no failing endpoint in any class, mode or
corner. The worst endpoint of each class is listed below, late checks at
the slow corner and early checks at the fast corner.

.. code-block:: text

   class                      late    early  worst late endpoint <- startpoint
   rst_core_n bound              -    0.156
   reset recovery            1.082    0.259  lane[0].u_lane.u_detector.leading_real[2]_reg/RESET_B <- lane_reset[0].u_reset.stage_reg/Q
   SRAM reads                0.371        -  lane[0].u_lane.bank[0].u_sram.read_data[12]_reg/D <- lane[0].u_lane.bank[0].u_sram.u_macro/A_DOUT[12]
   SRAM writes                   -    0.080
   port paths                0.942    0.060  _260368_/GATE <- m_axis_tready
   clock gate enables        0.274    0.328  _260412_/GATE <- lane[0].u_lane.step_first_reg/Q
   hub credit return             -    0.084
   rank update               1.055    0.094  lane[3].u_lane.u_rerun.cell_rank[27]_reg/D <- lane[3].u_lane.u_rerun.u_window.lagging_below[0]_reg/Q
   window compare            0.963    0.085  lane[3].u_lane.u_rerun.u_window.next_lagging_value[6]_reg/D <- lane[3].u_lane.rerun_result_detection_reg/Q
   window order stage            -    0.120
   threshold select          1.137    0.109  lane[1].u_lane.u_detector.select_threshold[1]_reg/D <- lane[1].u_lane.u_detector.window_order_rank[1]_reg/Q
   lane crossing stages      0.999    0.084  lane[0].u_lane.context_detections[11]_reg/D <- crossing[1].east.u_step_gate.enable_reg/Q
   lane FIFO pop                 -    0.113
   detection capture             -    0.174
   masker product                -    0.092
   lane other                0.997    0.081  lane[1].u_lane.u_masker.state[0]_reg/D <- lane[1].u_lane.u_masker.read_bank_reg/Q
   egress other              0.940    0.110  u_egress.merged_data[1]_reg/D <- egress_word_data[83]_reg/Q
   hub other                 0.312    0.089  u_ingress.copy_code[3]_reg/D <- u_ingress.shot_outstanding[1]_reg/Q

The slack by check, mode and corner is listed below. Shift and capture
run at 40 ns, so no late endpoint of theirs lies within the census's
1.5 ns window.

.. code-block:: text

   check         mode          slow      fast
   setup         func         0.274         -
   output setup  func         1.391         -
   recovery      func         1.082         -
   hold          func         0.244     0.060
   hold          shift        0.244     0.060
   hold          capture      0.244     0.060
   output hold   func         0.414     0.124
   output hold   shift        0.414     0.124
   output hold   capture      0.414     0.124
   removal       func             -     0.451
   removal       shift            -     0.156
   removal       capture          -     0.156

The worst path is a clock gate enable in lane 0, from the lane's
step_first register to a gate that the tree stage merged from two nested
gates, at +0.274 ns. The three ECO rounds took setup from +0.354 to
+0.274 ns while they repaired hold and balanced the tree.

4. Clock tree
=============

The clock report of ``make signoff-hs`` (extracted, slow and fast RC)
is listed below, the 17 SRAM clock pins apart from the registers.

.. code-block:: text

   clock     corner   sinks   min (ns)   max (ns)  mean (ns)  skew (ns)    ports spread (ns)
   clk_core  slow     16890      2.090      2.247      2.176      0.157      169      0.074
   clk_core  fast     16890      0.799      0.896      0.849      0.097      169      0.044
   clk_cap   slow       276      1.623      1.703      1.648      0.081      274      0.056
   clk_cap   fast       276      0.625      0.653      0.639      0.028      274      0.014

   SRAM clock pins against the registers' mean arrival (lead = register mean - SRAM arrival)
   clock     corner    pins   min (ns)   max (ns)  mean (ns)   min lead   max lead
   clk_core  slow        17      1.146      1.463      1.379      0.713      1.030
   clk_core  fast        17      0.491      0.598      0.564      0.252      0.359

   SRAM paths, worst slack (ns), func mode
     write side setup, slow:    4.565  envelope_table.u_macro/A_MEN <- envelope_table.pin_enable_reg/Q
     write side hold, fast:     0.080  lane[2].u_lane.bank[0].u_sram.u_macro/B_ADDR[4] <- lane[2].u_lane.bank[0].u_sram.pin_write_address[4]_reg/Q
     read side setup, slow:     0.371  lane[0].u_lane.bank[0].u_sram.read_data[12]_reg/D <- lane[0].u_lane.bank[0].u_sram.u_macro/A_DOUT[12]
     read side hold, fast:      1.359  envelope_table.read_data[5]_reg/D <- envelope_table.u_macro/A_DOUT[5]

Every register sees 9 cells above it and every SRAM pin 5. The lanes'
SRAM pins lead by about 0.71 to 0.85 ns and the table's by 1.03 ns at
the slow corner, so the tap's lead comes out above the plan's 0.6 ns,
which the read path does not mind: the write side keeps 4.565 ns of
setup. The clock-tree picture is doc/img/hs_clock_tree.png: trunk in
green, region distribution in yellow, gate level (gates, free-group
buffers and the buffers behind the gates) in cyan, leaves as magenta
cells and the SRAM tap in red.

5. Sign-off
===========

``make signoff-hs CORES=12`` on hs-4's final database ran from 09:07 to
09:44 UTC with the views and pictures first. The command ended in
SIGNOFF PASS with 30 checks passed (frozen, levels, faults and record
had nothing to judge), the views committed in views/hs among them
(rebuilt, 6 of 6):

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 246 s
   PASS  slack        63 of 63 items passed, 268 s
   PASS  clocks       24 of 24 items passed, 430 s
   PASS  lvs          11 of 11 items passed, 920 s
   PASS  drc          3 of 3 items passed, 1128 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS bahia_cfar-hs: 30 passed; not applicable: frozen, levels, faults, record

Its figures are listed below.

.. code-block:: text

   setup (func, slow)              +0.274 ns     hold (fast, every mode)     +0.077 ns
   clk_core skew                    0.150 ns     clock latency                2.072 ns
   clock slew (typical)            123.7 ps      port skew                    0.082 ns
   power (workload, typical)       85.02 mW      clock network               23.14 mW
   IR drop                          0.181%       DRC, router markers          0, 0
   coverage                 98.78% / 96.90%      mutants              27 of 30, 19 of 20
   bench                    16 runs, shot 520 and latency 470 cycles; gate level 24 runs

The own checks passed: the scan flush on all 8 chains (seven of 2,412
or 2,413 flops on clk_core, 276 on clk_cap) at a 40 ns shift clock, the four-state
reset check, the floorplan check (55.3% utilization, corridor 1,420.9 um,
512 spare groups, 3.93%, every cell within 100 um of one), the path
report (reserves 1.989 ns on the masker write data and 2.434 ns on the
masker FIFO input, against 0.6 ns), the clock report above and the pin
check (clock pins 9.4 and 9.2 fF, inputs at most 5.5 fF, 401 pins equal
to A's LEF).

Not run: the release-bar run (``signoff run --release``) and the
clean-clone release run, which is release 1.2's. What the passes leave
out is in the sign-off notes: the kit's extra DRC rules, DRC and LVS
inside the SRAMs, 33 of 51,893 compare points that rest on random
cycles, and glitch power.

6. Power by group
=================

``make power-groups-hs CORES=8`` ran sign-off's power check alone on
hs-4's final database and split its instance table by group; the groups
add up to the check's 85.02 mW. The split is listed below beside the
derivative's at 120 MHz (lp-3, equal to release 1.1).

.. code-block:: text

   group                        lp-3 (mW)   hs-4 (mW)   hs-4 cells
   clock cells, all levels        17.86       20.54        3,929
   clock gates                     2.24        2.59          917
   registers                      35.05       41.44       17,166
   SRAMs                           6.79        7.92            9
   hold buffers                    0.50        0.25          324
   data logic                     10.50       12.27       87,315
   total                          72.95       85.02

Every group but the hold buffers grows by about the ratio of the clocks
(140 to 120 MHz, 1.17), since the workload run at 7.143 ns keeps the
same activity per cycle. The clock network (cells and gates) takes
23.14 mW.
