.. ==============================================================
.. route-1.rst  First routed block and full sign-off run
.. ==============================================================

========================================
route-1: first routed block and sign-off
========================================

route-1 takes the frozen RTL (``REF_CELLS`` = 6) from synthesis through
clock trees, global and detailed routing, antenna and hold repair to a
GDS with density fill, and then makes one full ``signoff run``. The
flow ran at commit 1986c65. The stage reports below are from
build/flow/reports. Timing at the clock tree and global route stages
uses estimated parasitics, and at the final stage parasitics extracted
with the flow's nominal rules.

.. code-block:: text

   1_synth        logic cells (no buffers or ties)  72558
                  flip-flops                        16065
                  std-cell area, no buffers (um2)   1310168
   2_1_floorplan  die (um)  3124.80 x 1587.60     core (um)  3084.48 x 1542.24
   2_4_spares     spare groups  496               spare area (%)  4.28

   stage        setup WNS  clk_cap WNS  hold WNS  overflow  markers  antenna nets
   4_1_cts         +0.359       +2.031    +0.030         -        -             -
   5_1_grt         +0.299       +2.258    +0.013         0        -             -
   5_2_route            -            -         -         -        0            25
   5_3_antenna          -            -         -         -        0             3
   5_4_eco         +0.428       +2.477    -0.027         -        0             0
   6_final         +0.428       +2.396    -0.031         -        -             0

   clock     corner   sinks   min (ns)   max (ns)  mean (ns)  skew (ns)    ports spread (ns)
   clk_core  slow     16302      3.370      3.974      3.686      0.604      170      0.160
   clk_core  fast     16302      1.383      1.634      1.519      0.252      170      0.085
   clk_cap   slow       276      1.611      1.726      1.652      0.115      274      0.063
   clk_cap   fast       276      0.670      0.744      0.698      0.073      274      0.046

   Reserve paths, slow corner, setup slack (ns), at least 0.6
     PASS masker write data         4.003  lane[0].u_lane.masker_write_data[10]_reg/D
     PASS masker FIFO input         3.882  lane[2].u_lane.masker_word[20]_reg/D

The routed stages 5_2 and 5_3 report no timing, since their sessions
load no parasitics. Detailed routing took 25 minutes on 12 threads and
ended with no marker in its fifth iteration. It left 25 nets over the
antenna ratio that global routing had seen under it. One round of
diodes brought that to 3 (two pass-through inputs at ratios near 900 on
Metal4 and one net at 212 on Metal2), and the ECO stage's own antenna
round cleared them. The ECO stage repaired hold on parasitics extracted
from the routed database with every placed cell locked: 583 endpoints
below the 50 ps margin, 1,060 nets routed again. One endpoint, an SCD
pin of a detector FIFO flop, stayed 31 ps short.

Placement utilization is 60.3% without row fill (floorplan check on
6_final), against 51.9% at the floorplan. The clock trees, the hold
buffers and the port buffers account for the growth.

Sign-off
========

signoff-1 is a full ``signoff run signoff/bahia_cfar.toml -j 10
--record`` on route-1, started at 01:00. Its log was last written at
01:13, and at 02:38 its process was gone, without a verdict or a
report.json. The main DRC deck, LVS, the routing trace and the IR drop
of VDD had not reported, so those checks have no result from it, and
runs/signoff.csv was not written. Nothing in its log or folder says why
it ended. The checks that printed a result are listed below.

.. code-block:: text

   PASS lock design bench size coverage placement structure antenna grid
        crossings equiv macros gatesim exceptions clocks constrained sdc
        corners power
   N/A  frozen rebuilt
   FAIL parasitics  2 of 109,107 loaded nets have no or partial parasitics
                    (net32254, u_passthrough.stage1_data[9])
   FAIL electrical  capacitance: u_passthrough.stage1_data[34]_reg/Q 318.1 fF
                    (at most 300), 3 pins, every mode at the slow corner
   FAIL slack       setup/func/slow: -0.044 ps at u_ingress.u_step_gate GATE
                    hold/func,shift,capture/fast: -0.050 ns, 2 endpoints
                    (an SCD pin of a detector FIFO flop)
                    removal/shift,capture at every corner: -0.123 ns at
                    u_core_reset.stage[0]_reg/RESET_B, -0.024 ns at the
                    clk_cap synchronizer

The IR drop of VSS finished at 0.14% before the run ended. The DRC
density deck finished too, with the misses below, and four of the six
parts of the extra rules reported no error.

.. code-block:: text

   M2.j  global Metal2 density 24.275% (at least 35)
   M3.j  global Metal3 density 27.744% (at least 35)
   M4.j  global Metal4 density 32.455% (at least 35)
   M2Fil.h, M3Fil.h, M4Fil.h  31 windows of 800 x 800 um under 25% coverage

decks-1 runs the checks that signoff-1 did not reach, on the same
database, with ``--only lock,drc,lvs,routing,antenna,ir,power,levels,
goals,rebuilt,faults`` and the extra DRC rules off, as at a release of
over 10,000 cells. It took 19 minutes.

.. code-block:: text

   PASS lock antenna power (109.9 mW) ir (0.14%, 1.7 mV, worst rail)
   FAIL routing  opens: u_passthrough.stage1_data[9] (ANTENNA_172/A on
                 Metal1 at 961.465 51.015 um does not reach the net)
   FAIL lvs      10 of 11: the same net in 2 pieces, the smaller with
                 ANTENNA_172/A
   FAIL drc      3 of 9: M2.j, M3.j, M4.j, M2Fil.h (16), M3Fil.h (12),
                 M4Fil.h (3); every main rule clean
   ERROR goals   the bench figures are not measured with --only decks
   N/A  levels faults rebuilt

The GDS of route-1 was filled by an earlier draft of flow/fill.py. The
committed flow/fill.py, run on route-1's DEF during development, gave
Metal2 41.2%, Metal3 42.8% and Metal4 47.4% and no density marker from
the kit's density deck. The sign-off drc has not yet been run on a GDS
filled by it, so the density rows stay in signoff/pending.

The removal misses are real in the test modes only. There the resets
come straight from the pins, and the first synchronizer stage of each
reset sees the pin's edge before its own clock edge, which arrives late
at the west edge of the clk_core tree.

Own checks on the final database
================================

.. code-block:: text

   FLOORPLAN CHECK PASSED: utilization 60.3% (window 50 to 65%), halos,
     macro rows, corridor 1394.0 um, 399 pins on their edges, every cap_out
     bit at its cap_in x, signals on Metal1 to Metal5, 496 spare groups with
     every placed cell within 100 um, spare area 3.45% of the cell area
   SCAN FLUSH PASSED: 8 chains, 40 ns shift clock (7 x 2,323 to 2,327 flops, 276 on chain 7)
   RESET XCHECK PASSED (RTL, both idle payloads)

Fixes that followed
===================

The ECO stage was changed (commit daff2a3) and run again on route-1's
antenna database as route-2. It now runs repair_design and setup repair
on the extracted parasitics, repairs hold in func and shift mode, and
puts a delay cell at each endpoint that is still under 20 ps of hold or
removal slack in any mode. Reading a second SDC leaves the first one's
exceptions in place, so func mode's reset exceptions had hidden the
removal checks from the flow; they are lifted before each test mode is
read.

.. code-block:: text

   route-2 (sign-off run on timing, routing, antenna, placement, macros, grid)
   hold/removal   every mode and corner met, worst +0.025 ns
   setup          -0.2 ps at u_ingress.u_step_gate GATE (slow, maximum RC)
   capacitance    3 pins at up to 318.8 fF (at most 300)
   parasitics     2 nets partial (as route-1)
   routing        1 open: ANTENNA_172 on u_passthrough.stage1_data[9]
                  does not reach the net's wire

   check           route-1 (signoff-1)      route-2
   setup WNS       -0.044 ps                -0.2 ps
   hold WNS        -0.050 ns                +0.025 ns
   removal WNS     -0.123 ns                met
   capacitance     318.1 fF                 318.8 fF
   opens           not reached              1

What is left, in the order of the next run:

- The antenna stage must destroy the wires of the nets that get a diode,
  as the ECO stage does for its buffers, so that the router reaches the
  diode pin.
- The flow extracts with nominal rules and sign-off with maximum RC at
  the slow corner, so capacitance and setup repair need a margin (about
  10% of load and a few ps of setup) in the ECO stage.
- flow/fill.py's metal fill of 2 x 5 um at 1.2 um spacing cannot reach
  35% on Metal2 to Metal4 among the routed wires. Smaller fill shapes, or
  fill between tracks, are needed.
- route-2 has no GDS, DRC or LVS yet, and no full sign-off run has
  finished on either database.
