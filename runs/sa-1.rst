.. ==============================================================
.. sa-1.rst  First layout of the compact derivative to routing
.. ==============================================================

=======================================================================
sa-1: first layout of bahia_cfar-sa, congestion map and detailed route
=======================================================================

sa-1 is the first run of the compact derivative's flow (sa/sa.mk) in
the 2,792.16 x 1,394.82 um die, from B's patched tree through global
route to a detailed route, at 6 threads (12 for routing). It ran in the
working copy with the flow inputs of commit 384c744, whose placement
repair is the derivative's lp/repair.tcl. Its global route decided the
change of sa-2 (runs/sa-2.rst), and the run was stopped in its first ECO
round once sa-2's global route had shown that change to be better.

1. Floorplan
============

The first attempt stopped in detailed placement:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (2).
    input36272
    input36314
   [ERROR DPL-0033] detailed placement checks failed.

The two cells are the input buffers of ``s_axis_tdata[39]`` and
``scan_in[7]``, which the repair stage fixes in the row beside their pin.
Both pins lay within one row of a halo edge (the envelope table's top
halo ends at y = 773.82 um, the north banks' pin-edge halo starts at
y = 1,116.68 um, 3.25 um below its nominal place because the banks are
rounded down to a row), so the chosen row ran under the halo blockage.
The floorplan now keeps every west and east pin one row clear of each
halo edge, and the run went on from the floorplan.

The floorplan's figures follow (reports/2_1_floorplan.rpt and
2_4_spares.rpt).

.. code-block:: text

   die (um)                     2792.16 x 1394.82
   die area (um2)                    3894561
   core (um)                    2778.72 x 1364.58
   rows between halos (um2)          2835979
   corridor (um)                      1088.3
   utilization before spares (%)         63.4
   spare groups                          310
   squares under macros                   82
   spare area (um2)                    44435
   utilization (%)                      64.6

2. Area by stage and group
==========================

Standard-cell area by group at each stage, from ``make sa-area`` on
sa-1's databases (um2). The total is what sign-off counts as
``cell_area_um2``. Fill and macros are apart.

.. code-block:: text

   stage               logic      clock       port     repair       hold      spare    antenna        tie      total   util %
   2_4_spares        1535572      13757          0          0          0      44435          0     119286    1713049    64.59
   3_1_gpl           1534964      13757          9      45391          0      44435          0     119228    1757783    65.77
   3_3_dpl           1534826      13757       4202      73235          0      44435          0     119228    1789682    66.61
   4_1_cts           1534812      81002       4202      73529       7561      44435          0     119228    1864768    68.59
   5_1_grt           1534805      81002       4202      75116       7740      44435        544     119228    1867072    68.65
   5_3_antenna       1534805      81002       4202      75116       7740      44435        778     119228    1867306    68.66

The tie cells are the largest group after logic and repair: 16,428
cells and 119,228 um2, 6.4% of the cell area, one cell for each tied
pin (mostly the reset pins of registers without a reset). This is the
change that sa-2 makes.

3. Global route and congestion
==============================

The global route found no overflow. The router ran two extra
iterations in each of its two routes (before and after repair) to clear
its overflow, and ended at 0 on every layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          277118        174219           62.87%             0 /  0 /  0
   Metal3          489721        253402           51.74%             0 /  0 /  0
   Metal4          688157        136247           19.80%             0 /  0 /  0
   Metal5          848229        115408           13.61%             0 /  0 /  0
   Total          2303225        679276           29.49%             0 /  0 /  0

The congestion map (``make sa-congestion``, doc/img/sa_congestion.png)
gives the router's usage over capacity by gcell after the layer
adjustments (0.65 on Metal2, 0.50 on Metal3, 0.15 above). The table
below is sa/congestion.py on it, by region: mean and the share of gcells
at 90% or more, beside the derivative's released global route
(build/lp/flow/5_1_grt.odb) at 52% utilization.

.. code-block:: text

   region                  sa-1 Metal2    sa-1 Metal3    sa-1 Metal4    lp Metal2      lp Metal3
   SRAM pin edges, north   86.6 / 52.4    66.9 /  8.0    37.1 / 15.3    84.6 / 44.0    61.3 /  4.0
   SRAM pin edges, south   88.8 / 54.3    59.2 /  0.0    26.2 /  0.0    88.7 / 53.1    60.0 /  0.9
   corridor                89.9 / 57.5    79.6 / 19.7    44.5 /  0.3    83.5 / 33.7    76.5 / 20.1
   lane 0 band             88.7 / 58.3    81.4 / 24.1    39.1 /  0.1    85.0 / 40.0    79.8 / 20.6
   lane 1 band             85.0 / 42.3    75.2 / 17.5    32.7 /  0.2    81.6 / 30.1    74.3 / 18.4
   lane 2 band             89.8 / 55.5    81.6 / 26.1    39.4 /  0.1    85.7 / 37.6    79.4 / 20.7
   lane 3 band             86.8 / 45.3    75.2 / 18.4    33.7 /  0.2    83.2 / 30.5    74.6 / 19.0
   west hub                85.1 / 36.0    71.1 /  9.0    30.3 /  0.4    82.8 / 30.6    75.4 / 25.3

Metal2 is the full layer everywhere: it carries the pin access of the
flops and the short nets, and its capacity is held back by 65% for the
detailed router. Against the derivative it rises most in the corridor
and in the bands of lanes 0 and 2 (the share of gcells at 90% or more
from 34 to 58% and from 40 to 58%), and least at the SRAM pin edges,
whose length is A's. Metal4 and Metal5 stay under 45% in every region,
so the bus crossings (the pass-through bits and the lane outputs to the
east hub) are not what fills the die. The picture shows the hottest
gcells at the north and south ends of the corridor, where the 137
pass-through pins sit 2.2 um apart on Metal2 and their first and second
stage registers are fenced, and along the lane bands next to the SRAM
pin edges. The halos cost no detour: the region around them is among
the coolest.

With no overflow, no change of density, padding, halos or layer
adjustment was called for. The change that sa-2 makes takes area out
of the rows instead (section 2), which lowers the fill where the flops
are densest.

4. Timing at global route
=========================

Setup at global route was +0.180 ns against +0.462 ns in the
derivative at the same stage, and 11 endpoints were under +0.40 ns, all
in the ingress (a timing session on 5_1_grt.odb with global-route
parasitics, slow corner): the envelope-copy code registers
(``u_ingress.copy_code[3]_reg/D`` at +0.180 ns) and the enables of the
shot and step gate clones (``u_ingress.u_step_gate.u_cell_clone_156/GATE``
at +0.300 ns). The worst path leaves ``u_ingress.credits[6]_reg`` with a
clock arrival 0.294 ns later than its capture register's and drives
0.070 pF from an sg13g2_nor3_1 (1.146 ns) through a chain of
sg13g2_buf_1 fanout buffers. Hold was met (+0.048 ns), and recovery
+2.391 ns.

5. Detailed route
=================

The detailed route of sa-1's global route converged in four iterations
at 12 threads (11 min 38 s):

.. code-block:: text

   iteration           0       1       2       3       4
   violations      23938    5317    4568      53       0

The derivative's route took the same number of iterations from 23,356.
The routed database had 19 antenna nets for the antenna stage. The
first ECO round was stopped when sa-2 replaced the run.

6. What did not go as planned
=============================

While sa-1 ran, two test inputs were added under tests/cases, which B's
patched tree copies, so the next make call rebuilt the tree and
restarted the flow from synthesis. The rebuilt databases gave the same
stage reports to the last digit (placement, tree stage), and the
already routed databases were kept with their dates moved after the
tree stage's. The stages of sa-1 from antenna on ran on those.
