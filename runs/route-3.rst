.. ==============================================================
.. route-3.rst  Clean rebuild to GDS and full sign-off run
.. ==============================================================

====================================================
route-3: clean rebuild and sign-off run signoff-3
====================================================

eco-3
=====

eco-3 takes route-1's detailed route (build/flow/5_2_route.odb, RTL
before the egress change) through the antenna, ECO and final stages of
commit c26e541, to try them before a full rebuild. Against route-1 and
route-2 it changes three things:

- Antenna rounds after detailed routing give diodes alone. Jumpers
  would cut wires that the detailed router drew, and the stock repair
  also ran five iterations where only one is possible on detailed
  routes. Every routed cell is locked while the diodes are legalized,
  and the nets of the new cells lose their wires and are routed again
  from incremental global routes.
- The ECO and final stages read the extracted SPEF with 12% more wire
  capacitance at the slow corner and 12% less at the fast corner, as
  sign-off times them (flow/rc_corners.tcl).
- The ECO repairs loads with 5% margin on capacitance and slew, and
  setup with 20 ps.

.. code-block:: text

   stage        rounds  antenna nets  markers  nets routed again
   5_3_antenna       2   25 -> 3 -> 0        0  25, then 3
   5_4_eco           1        4 -> 0        0  1,184 (583 hold buffers, 5 delay cells,
                                                11 load buffers, 1 setup resize)
   6_final     setup +0.482 ns  hold +0.045 ns  (flow report, corner parasitics)

A sign-off run of the timing and layout groups on eco-3 (``--only
placement,antenna,grid,macros,parasitics,electrical,corners,slack,
routing,exceptions,constrained,clocks,sdc``) and one of ``drc,lvs`` on
its GDS, filled by flow/fill.py, gave:

.. code-block:: text

   PASS placement antenna grid macros corners exceptions constrained clocks sdc
   PASS lvs 11 of 11 (the diode open of route-1 is gone)
   PASS every DRC rule that the deck ran; density Metal2 41.2%, Metal3 42.7%,
        Metal4 47.4% global (fill report)
   FAIL only on pending rows that no longer failed (capacitance, setup,
        the open, the four density rows), and on parasitics: net32254 is
        partially extracted at every corner, as in route-1

net32254 is the output of a placement repair buffer. Its extracted RC
network has two parts that the router joined through a load pin's shape,
which the extractor does not treat as a conductor. The net comes from
route-1's detailed route, which route-3 does not share. OpenSTA's
``report_parasitic_annotation`` finds that driver on eco-3's antenna
SPEF and finds no partially annotated driver on route-3's antenna and
final SPEF.

route-3
=======

route-3 is ``make signoff CORES=10`` on a clean clone of commit c26e541
with an empty HOME, started at 04:38 on 2026-12-24. Commit c26e541
holds the RTL with the egress change of commit 7e99f3f. The bench,
documents and signoff/pending of commits 7d8fa6d and d208819, which
change no flow input, were pulled into the clone before its sign-off
run. Stage times are on 6 threads (12 for routing), with other runs on
the machine.

.. code-block:: text

   1_synth        logic cells (no buffers or ties)  72,740
                  flip-flops                        16,073
                  std-cell area, no buffers (um2)   1,313,101
   2_1_floorplan  die (um)  3124.80 x 1587.60     core (um)  3084.48 x 1542.24
   2_4_spares     spare groups  496               utilization 52.0%

   stage        time    setup WNS  clk_cap WNS  hold WNS  overflow  markers  antenna nets
   1_synth       2 min          -            -         -         -        -             -
   3_3_dpl      10 min     +0.200       +2.008    -0.158         -        -             -
   4_1_cts       4 min     +0.396       +1.836    +0.012         -        -             -
   5_1_grt       5 min     +0.163       +2.445    -0.084         0        -             -
   5_2_route    37 min          -            -         -         -        0            28
   5_3_antenna  16 min          -            -         -         -        0             0
   5_4_eco      28 min     +0.514       +2.001    +0.050         -        0             0
   6_final       4 min     +0.493       +2.050    +0.026         -        -             0
   GDS and fill  4 min

Timing at the tree and global route uses the placement and global-route
estimates. The ECO and final stages use parasitics extracted from the
routed database, with the sign-off capacitance factors per corner. The
antenna stage needed one round: 37 diodes on 28 nets. The ECO stage
buffered 11 nets for capacitance and fanout (14 buffers), found no setup
miss, added 660 hold buffers in func mode and 1 in shift mode and 4
delay cells at hold and removal endpoints, routed 1,324 nets again, and
cleared the 12 antenna nets of that reroute in one round (25 diodes).

Own checks on the final database
================================

.. code-block:: text

   FLOORPLAN CHECK PASSED: utilization 60.2% (window 50 to 65%), halos,
     macro rows, corridor 1394.0 um, 399 pins on their edges, every cap_out
     bit at its cap_in x, signals on Metal1 to Metal5, 496 spare groups with
     every placed cell within 100 um, spare area 3.45% of the cell area
   SCAN FLUSH PASSED: 8 chains, 40 ns shift clock (6 x 2,328 flops,
     2,325 on chain 6, 276 on chain 7)
   RESET XCHECK PASSED (RTL, idle payload x and zero)

   Reserve paths, slow corner, setup slack (ns), at least 0.6
     PASS masker write data         3.882  lane[2].u_lane.masker_write_data[4]_reg/D
     PASS masker FIFO input         3.237  lane[3].u_lane.masker_word[1]_reg/D

   clock     corner   sinks   min (ns)   max (ns)  mean (ns)  skew (ns)    ports spread (ns)
   clk_core  slow     16310      3.090      3.833      3.527      0.743      170      0.215
   clk_core  fast     16310      1.265      1.575      1.448      0.310      170      0.080
   clk_cap   slow       276      1.492      1.729      1.660      0.238      274      0.168
   clk_cap   fast       276      0.627      0.736      0.699      0.109      274      0.072

The path and clock reports read the final stage's nominal SPEF. The
worst clk_core setup endpoints there are the SRAM read registers of lane
1's bank 0 at +0.585 ns, and the worst hold endpoint is an SCD pin at
+0.033 ns.

signoff-3
=========

The sign-off step of route-3's ``make signoff`` started at 06:35 with
the signoff/pending of commit 7d8fa6d, which still listed the misses of
route-1 and route-2. Its parasitics, electrical, slack and routing
checks failed only on those rows ("nothing fails under the pending row:
remove the row"), so the run was stopped after 14 minutes, and the make
target went on to the own checks above. signoff-3 is ``signoff run
signoff/bahia_cfar.toml -j 10 --record`` in the same clone at commit
d208819, started at 06:46 with the locked limits reachable, and ended
at 07:05.

.. code-block:: text

   SIGNOFF PASS bahia_cfar: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

   PASS lock design bench (16 runs) size (72,740 cells, at most 99,000)
        placement structure coverage (98.75% lines, 96.78% branches)
        antenna grid equiv crossings parasitics electrical slack corners
        macros gatesim (24 runs) exceptions constrained clocks sdc power
        routing ir mutants (27 of 30, 19 of 20) rtl lvs (11 of 11)
        drc (590 rules and density) goals

   slack, worst per check over func, shift and capture (ns)
     setup    +0.493  func slow    lane[2] masker FIFO read pointer to
                                   detector FIFO count
     hold     +0.026  fast         step_data[58]_reg/Q to shot_strong[17]_reg/SCD
     removal  +0.029  shift, capture fast   rst_core_n to the lane 0 reset
                                   synchronizer
     recovery +3.252  func slow
   clocks     port skew 0.209 ns clk_core, 0.165 ns clk_cap (slow, func);
              clock slew 91.7 ps at typical
   power      108.8 mW (workload run, typical), 55.9 mW of it in the clock
   ir         VSS 0.140% (1.68 mV), VDD 0.131% (1.57 mV)
   mutants    survivors 13, 19, 22 (all) and 102 (control), each in
              signoff/pending with its reason

Notes that signoff-3 printed: the kit's extra DRC rules were not run
(``[decks] extra_rules = false``), the SRAMs are black boxes in DRC and
LVS, 33 of 50,123 compare points of the rtl check rest on 20,000 random
cycles, equivalence compares with the test inputs at 0, and the power
activity leaves glitches out.

make signoff at f1d176d
=======================

``make signoff CORES=10`` ran once more in the same clone after it was
brought to commit f1d176d, which changes no flow input, from 07:28 to
07:53. Every flow stage was up to date, so it wrote the hand-off views
and the routed picture again, ran the full sign-off run and the own
checks, and exited 0: SIGNOFF PASS with the same 15 figures in
runs/signoff.csv, scan flush, reset check, floorplan check and path
report passed as above.
