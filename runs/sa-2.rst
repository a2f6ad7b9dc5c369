.. ==============================================================
.. sa-2.rst  Tie sharing and sign-off of the compact derivative
.. ==============================================================

=====================================================================
sa-2: tie sharing, layout to GDS and sign-off of bahia_cfar-sa
=====================================================================

sa-2 is sa-1 (runs/sa-1.rst) with one change, tie sharing after global
placement (sa/repair.tcl), run from the repair stage to GDS, views and
pictures and then through ``make signoff-sa CORES=12``. Its stages up to
global placement are sa-1's rebuilt ones, copied. It ran in the working
copy in a folder of its own (``SA_BUILD=build/sa2``, moved to build/sa
for sign-off), at 6 threads and 12 for routing and the ECO, with the
flow inputs of commit 8161bfd and the make rules of 7345feb. It is not
the clean-clone release run of release 1.3, which has not been made.

1. Cause and change
===================

sa-1's area table showed 16,428 tie cells (119,228 um2, 6.4% of the
cell area), one for each tied pin, most of them on the reset pins of
registers without a reset. After global placement each stands beside
its pin. The repair stage now joins the tied pins of one kind (high or
low) that lie in one 20 um square, up to eight, the kit's fanout limit,
on one tie cell and removes the others:

.. code-block:: text

   tie sharing: 16428 tie cells, 10692 removed

This takes 77,598 um2 out of the rows where the flops are densest and
costs no slack, since a tie has no timing arc.

2. Area by stage and group
==========================

``make sa-area`` on sa-2's databases (um2). The total is sign-off's
``cell_area_um2``; fill and macros are apart.

.. code-block:: text

   stage               logic      clock       port     repair       hold      spare    antenna        tie      total   util %
   2_4_spares        1535572      13757          0          0          0      44435          0     119286    1713049    64.59
   3_1_gpl           1534964      13757          9      45391          0      44435          0     119228    1757783    65.77
   3_2_repair        1534826      13757       4202      73235          0      44435          0      41630    1712084    64.56
   4_1_cts           1534812      80724       4202      73523       7561      44435          0      41630    1786886    66.53
   5_1_grt           1534796      80724       4202      75127       7757      44435        659      41630    1789329    66.60
   5_3_antenna       1534796      80724       4202      75127       7757      44435        811      41630    1789481    66.60
   5_4_eco1          1534796      82626       4202      75178      11480      44435        822      41630    1795167    66.75
   5_4_eco3          1534796      83022       4202      75200      12149      44435        827      41630    1796260    66.78
   6_final           1534796      83058       4202      75200      12149      44435        827      41630    1796296    66.78

Against sa-1 at global route, the tie group fell from 119,228 to 41,630
um2 and the total from 1,867,072 to 1,789,329 um2 (68.65% to 66.60%).
The final 1,796,296 um2 is 117,914 um2 (6.2%) under the derivative's
1,914,210 um2. The tree stage added 463 hold buffers, the global
route stage 12 and the three ECO rounds 267 and 2 delay cells, 744
cells of the hold group in all. No gate was downsized: the area goal was
met by the tie sharing, and sizing down on paths with positive slack
was not tried.

3. Global route, before and after
=================================

Overflow stayed at 0 on every layer, and the usage fell on Metal2:

.. code-block:: text

   layer      sa-1 usage   sa-1 overflow   sa-2 usage   sa-2 overflow
   Metal2       62.87%          0            61.82%          0
   Metal3       51.74%          0            51.75%          0
   Metal4       19.80%          0            19.52%          0
   Metal5       13.61%          0            13.15%          0

The congestion by region (sa/congestion.py, mean / share at 90% or
more) changed most at the SRAM pin edges, where the registers in front
of the banks had many tied pins:

.. code-block:: text

   region                  sa-1 Metal2    sa-2 Metal2    sa-1 Metal3    sa-2 Metal3
   SRAM pin edges, north   86.6 / 52.4    80.2 / 25.4    66.9 /  8.0    65.6 /  5.1
   SRAM pin edges, south   88.8 / 54.3    80.9 / 15.2    59.2 /  0.0    58.9 /  0.0
   corridor                89.9 / 57.5    90.0 / 57.7    79.6 / 19.7    79.7 / 20.3
   lane 0 band             88.7 / 58.3    88.8 / 59.0    81.4 / 24.1    81.9 / 25.2
   west hub                85.1 / 36.0    84.8 / 34.4    71.1 /  9.0    71.2 /  8.9

Setup at global route rose from +0.180 to +0.475 ns. sa-1's 11
endpoints under +0.40 ns in the ingress were all above +0.5 ns in sa-2,
and the worst path was the masker's product stage
(``lane[0].u_lane.u_masker.target_value[3]_reg`` to
``product_high[22]_reg``, 46 cells of the multiply), the derivative's
worst class as well. The detailed route converged in six iterations
(24,213, 5,852, 4,435, 53, 2, 2, 0 violations) in 10 min 44 s.

4. ECO rounds
=============

The first round balanced the tree on the antenna stage's extraction
(346 tree cells resized, clk_core leaf means 2.079 to 2.266 ns) and
repaired hold to 80 ps with 226 buffers. It found no setup endpoint
under its 0.45 ns margin. The later rounds and the fix stage changed
little:

.. code-block:: text

   stage         setup (ns)   hold (ns)   recovery (ns)   note
   5_1_grt         +0.475       +0.048       +2.386        global-route estimate
   5_4_eco1        +0.568       +0.081       +1.675        226 hold buffers, 345 cells resized
   5_4_eco2        +0.626       +0.080       +1.697        35 hold buffers, 77 tree cells resized
   5_4_eco3        +0.586       +0.080       +1.694        6 hold buffers, no balance
   5_4_eco         +0.679       +0.080       +1.694        11 leaves made stronger for clock slew
   6_final         +0.679       +0.080       +1.694

5. Sign-off
===========

``make signoff-sa CORES=12`` on sa-2's final database, 17:30 to 17:55
UTC:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 266 s
   PASS  power        4 of 4 items passed, 544 s
   PASS  lvs          11 of 11 items passed, 957 s
   PASS  drc          3 of 3 items passed, 1208 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS bahia_cfar-sa: 30 passed; not applicable: frozen, levels, faults, record

The slack table of the run follows, worst of each check, mode and
corner (ns, the fast corner's hold being the target's):

.. code-block:: text

   check        mode     slow       typical    fast
   setup        func     +0.679     +2.275     +2.849
   hold         func     +0.244     +0.137     +0.080
   recovery     func     +1.694     +4.372     +5.834
   removal      func     +1.006     +0.595     +0.377
   output hold  func     +0.397     +0.215     +0.118
   hold         shift    +0.244     +0.137     +0.080
   removal      shift    +0.500     +0.250     +0.117
   hold         capture  +0.244     +0.137     +0.080
   removal      capture  +0.500     +0.250     +0.117

The worst endpoints by check:

.. code-block:: text

   setup        credit_return[3]_reg/Q to u_ingress.u_shot_gate.u_cell/GATE
   hold         lane[2].u_lane.u_rerun.window_bin[5]_reg/Q to lane[2].u_lane.shot_scale[0]_reg/SCD
   recovery     u_hub_reset.stage_reg/Q to u_ingress.channel_strong[17]_reg/RESET_B
   removal      rst_core_n to u_core_reset.stage[1]_reg/RESET_B (shift and capture)
   output hold  m_axis_tdata[21]_reg/Q to m_axis_tdata[21]

Other figures of the run: power 68.55 mW in the workload run at the
typical corner (clock network 17.73 mW), clk_core skew 0.250 ns and
port skew 0.121 ns, static IR drop 0.141% (1.70 mV), cell area
1,796,296 um2, die 3,894,561 um2, utilization 66.8%, 0 router
violations and 0 DRC violations, LVS 11 of 11.

The project's own checks in the same target passed:

.. code-block:: text

   SCAN FLUSH PASSED: 8 chains, 40 ns shift clock
   RESET XCHECK PASSED
   PASS utilization            66.8% (window 63 to 71%)
   PASS spare_coverage         310 groups, every placed cell within 100 um
   PASS spare_area             2.54% of the cell area (at least 2%)
   FLOORPLAN CHECK PASSED
     PASS masker write data         3.298  lane[3].u_lane.masker_write_data[5]_reg/D
     PASS masker FIFO input         2.998  lane[3].u_lane.masker_word[28]_reg/D
   PIN CHECK PASS

The clock report by sink group at the slow corner:

.. code-block:: text

   clock     corner   sinks   min (ns)   max (ns)  mean (ns)  skew (ns)    ports spread (ns)
   clk_core  slow     16136      2.027      2.289      2.153      0.262      170      0.069
   clk_core  fast     16136      0.788      0.901      0.850      0.113      170      0.036
   clk_cap   slow       276      1.572      1.679      1.632      0.107      274      0.060

   group                  sinks  slow mean  slow max   buffers   gates
   clk_core hub            1434     2.153     2.288       8-9      0-1
   clk_core lane 0         3636     2.169     2.289       8-9      0-1
   clk_core lane 1         3570     2.154     2.220       8-9      0-1
   clk_core lane 2         3599     2.149     2.287       8-9      0-1
   clk_core lane 3         3570     2.145     2.217       8-9      0-1
   clk_core spare flops     310     2.126     2.215       9-9      0-0

The trunk script places its repeaters from the measured distances, at
most 1,200 um apart. On the shorter die it again gave three stages
below each clock root, as in the derivative, and the mean insertion
fell from 2.174 to 2.153 ns. The SRAM clock pins arrive with their
registers (2.116 to 2.195 ns). Power by group is in the integration
notes, section 14.

The mutant check passed with four survivors (13, 19 and 22 of all,
102 of control), each of a class that signoff/pending lists with
its reason: the table read enable, the detector's and the crossing
stage's unreset valid bits, and the window order below a dropped slot.

6. What was not run
===================

The kit's extra DRC rules were left out, as for every design here over
10,000 cells. The SRAMs are black boxes in DRC and LVS. Equivalence
compares with ``scan_en`` and ``test_mode`` at 0, and 33 of 50,234
compare points rest on 20,000 random cycles. Glitch power is left out.
sa-2 ran in the working copy, partly from copied databases, so release
1.3 must still build the design from a clean clone. After the run,
sa/config.mk reads the derivative's lp/layout.mk in place of a copy
that held the same settings, and one of its comments was corrected;
neither changes a setting, but the stamps of every stage change, so
the next make call rebuilds the flow.

To see that the committed flow builds sa-2's databases, ``make sa-grt``
ran on a clean clone of commit 03e2b29 (18:25 to 18:47 UTC). Every stage
database from synthesis to global route equals sa-2's byte for byte
(5_1_grt.odb ea8c5ddd...). The stages from detailed route on were not
run there.
