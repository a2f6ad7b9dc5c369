.. ==============================================================
.. route-6.rst  Buffered pass-through hops; A sign-off signoff-4; B on it
.. ==============================================================

===============================================================
route-6: buffered pass-through hops, signoff-4 and B on route-6
===============================================================

route-6 is the flow of commit a6d2eb6, which adds one change to route-5's:
placement repair buffers every wire over 1,000 um, so each 1,520 um
pass-through hop gets a buffer (runs/route-5.rst, review case L5). What
ran, in order, all in one clean clone with an empty HOME:

1. ``make release CORES=5`` on the clean clone of a6d2eb6: synthesis to
   GDS in 1 h 45 min, then A's views and pictures, and B's patched tree,
   synthesis, ECO and GDS. Its two A sign-off runs, which that commit's
   release target ran side by side, were stopped by the kernel's
   out-of-memory killer (each held about 9.5 GB beside the other runs),
   and the run was then stopped by hand. The release target has since
   run each release-bar run after its recording run (commit 37c3552).
2. The clone was brought to commit 9f5b402, whose A flow inputs equal
   a6d2eb6's apart from flow/views.tcl (B's reference registers; A's
   views came out byte-identical), and which commits route-6's views.
   ``make signoff CORES=12`` there, with every flow stage up to date,
   rebuilt the views and ran the sign-off run signoff-4 and the own
   checks: 36 minutes, SIGNOFF PASS.
3. ``make signoff-b CORES=12`` in the same clone: B's sign-off run on
   route-6 and B's own checks (figures below).

route-6 is therefore not the uninterrupted clean-clone release
candidate that the closure asks for: its sign-off step ran at a later
commit in the same clone, after the first attempt was stopped. Its
database is the one such a run rebuilds, since every stage repeats
exactly at the pinned thread counts: route-5, rebuilt from synthesis,
gave exactly the tree-stage figures of the trial in runs/route-4.rst,
which started from route-3's placed database.

Stages
======

.. code-block:: text

   stage / figure                          route-3          route-5          route-6
   placement repair: long wires buffered        \-               \-         309 (334 buffers)
   tree stage hold buffers                   2,068            2,112            2,112
   tree stage setup / hold (flow report)        \-           +0.463 / +0.018  +0.463 / +0.018
   global route overflow                         0                0                0
   global route setup / hold (before repair) +0.163 / -0.084  +0.213 / -0.011  +0.210 / -0.041
   detailed route markers                        0                0                0
   antenna nets after route, rounds        28 -> 0, 1       26 -> 0, 1       20 -> 0, 1
   ECO hold buffers                         660 + 1       1,337 + 5        1,290 + 2
   ECO delay cells                               4                5                5
   ECO nets routed again                     1,324            2,666            2,577
   final flow report setup / hold          +0.493 / +0.026  +0.635 / +0.080  +0.421 / +0.061

Clock tree
==========

``make clock-report`` on 6_final (per-corner extracted parasitics), in
the own checks of step 2:

.. code-block:: text

   clock     corner   sinks   min (ns)   max (ns)  mean (ns)  skew (ns)    ports spread (ns)
   clk_core  slow     16310      2.857      3.584      3.258      0.727      170      0.247
   clk_core  fast     16310      1.156      1.458      1.319      0.302      170      0.093
   clk_cap   slow       276      1.208      1.449      1.383      0.241      274      0.175
   clk_cap   fast       276      0.499      0.618      0.573      0.119      274      0.074

By sink group at the slow corner the region means lie between 3.219
(port registers) and 3.265 ns (lane 2), the free sinks of each region
between 3.268 and 3.310 ns, and the SRAM clock pins between 3.219 and
3.401 ns. The range's ends are gated registers: 2.857 ns in lane 0 and
3.584 ns in lane 2, behind one or two clock gates. clk_core skew is
0.727 ns routed, against 0.750 ns for route-3 and 0.675 ns for route-5.
The 0.40 ns target is not met; see "What limits the skew" below.

The SRAM group and clock gate names are wider than the report's name
column, so those lines are out of alignment, and gate names keep the
netlist's escape backslashes. The figures are not affected.

Sign-off of A: signoff-4
========================

``signoff run signoff/bahia_cfar.toml -j 12 --record`` from ``make
signoff``: 30 checks passed, frozen, levels, faults and record had
nothing to judge, 22 minutes.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed   (die_area_um2 4.9609e+06, at most 4.961e+06)
   SIGNOFF PASS bahia_cfar: 30 passed; not applicable: frozen, levels, faults, record

Slack by check, mode and corner (``scripts/slack_table.py`` on its
report.json):

.. code-block:: text

   check             func slow    func typ   func fast   shif slow    shif typ   shif fast   capt slow    capt typ   capt fast
   setup                +0.421      +2.216      +2.804     +22.902     +25.594     +27.106     +22.902     +25.594     +27.106
   hold                 +0.172      +0.129      +0.061      +0.172      +0.129      +0.061      +0.172      +0.129      +0.061
   recovery             +2.454      +4.649      +5.864     +24.215     +26.362     +27.569     +24.215     +26.362     +27.569
   removal              +0.892      +0.531      +0.334      +0.487      +0.287      +0.161      +0.487      +0.287      +0.161
   output_setup         +2.672      +3.226      +3.444     +27.495     +28.409     +28.922     +27.495     +28.409     +28.922
   output_hold          +0.341      +0.197      +0.115      +0.341      +0.197      +0.115      +0.341      +0.197      +0.115

Worst setup: ``credit_return[3]_reg/Q`` to
``envelope_table.write_data[1]_reg/D`` (+0.421 ns). Worst hold: a scan
input in lane 2's masker (+0.061 ns, fast). Worst removal: ``rst_core_n``
to a spare flop's reset in shift mode (+0.161 ns, fast). Other figures:
largest capacitance 42.9 fF against 64 (an SRAM output), fanout at most
8, clock slew 93.6 ps (typical), port skew 0.235 ns on clk_core at the
slow corner in func mode (limit 0.5), static IR drop 0.127% VSS and
0.126% VDD, power 105.4 mW (workload run, typical corner), 5,707,400 um
of wire.

Own checks in the same ``make signoff``: scan flush of all 8 chains
passed; four-state reset check passed; floorplan check passed
(utilization 60.0%, 496 spare groups, 3.47% of the cell area, corridor
1,394.0 um); path report passed (masker write data reserve 3.639 ns,
masker FIFO input 3.427 ns); views bad cases failed as expected.
``make signoff`` exited 0.

SHA-256 of route-6's final database and GDS:

.. code-block:: text

   6_final.odb  0eb14972e408fafcc4f84725d2b4654744ae4f57f15b7a8341c84dc6563dd898
   6_final.gds  7703bfe8c1e38b000fcfb8b957c0c8c73be525049c6da45c027eb0bb4c622407

What limits the skew
====================

The tree builder builds each clock gate's subtree on its own and pads
the free branches and SRAM pins to the latency of the deepest gated
subtree. The regions share one mean within 50 ps, but the 445 gated
subtrees arrive over about 0.7 ns: lane 0's masker gate delivers its
225 registers from 2.897 ns and lane 0's detector gate its 273 from
3.108 ns (route-5's report). Moving each gate to its registers
(route-4) and a 200 um trunk narrowed route-3's 0.750 ns only to
0.675 to 0.727 ns routed. What would narrow it is balancing the gated
subtrees against each other, with delay at the gates' inputs, which the
builder does not do when it builds gated subtrees one by one; a trial of
delay ahead of early branches (runs/clock-1.rst) did not narrow the
ends. Hold buffers follow the skew: 2,112 at the tree stage and 1,292 in
the ECO, against route-3's 2,068 and 661; the ECO count also carries the
80 ps repair margin that keeps 30 ps of hold and removal at sign-off.

B on route-6: eco-b-2 and B's sign-off
======================================

B's patched tree, synthesis, ECO and GDS were built by step 1's
``make release`` in the same clone (ECO scripts of a6d2eb6, unchanged
since); B's views by ``make views-b`` there, and B's sign-off run and own
checks by ``make signoff-b CORES=12`` at 9f5b402 (33 minutes). An
earlier B sign-off at 840d553's configuration failed only rebuilt, since
B's Liberty differs from A's (below); B's views are therefore committed
in views/b.

.. code-block:: text

   B ECO (reports of build/stepping_b/flow)
   spare groups used                 2 a lane: whole group for the overflow bit, an OR2 for the clamp
   nets changed / listed             82 / 82
   clock nets changed                0 of 5,521
   held nets released                2 (pass-through nets over spare pins), rounds 2
   router markers, antenna nets      0, 0
   new endpoints, worst hold (fast)  +0.106 ns (lane 2 word bit 15, shift and capture)
   new endpoints, worst setup (func) +3.192 ns (lane 3 overflow flop D)

   B sign-off (build/signoff/bahia_cfar-b)
   PASS  rebuilt      6 of 6 items passed   (views/b)
   PASS  frozen       7 of 7 items passed   (ports, clock_tree, placement, base_layers, pins, pin_order, outline against route-6)
   PASS  goals        7 of 7 items passed   (cells added, removed, resized, moved: 0)
   PASS  equiv        6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS bahia_cfar-b: 31 passed; not applicable: levels, faults, record

B's slack table equals A's to the nanosecond digits shown in the A table
above (worst setup +0.421 ns, hold +0.061 ns, removal +0.161 ns): the
worst endpoints are A's own. Own checks of ``make signoff-b``: scan flush
of the 8 chains on B's netlist passed; layer XOR against route-6's GDS
(SHA-256 7703bfe8...622407): 0 of 11 base layers differ, 13 of 35 metal
and via layers changed; the XOR of a copy with one Cont shape moved
failed on Cont alone, and the reference matched itself; the ECO's bad
cases (a clock wire moved one track, lane 0's word mux legs swapped)
failed as expected. ``make signoff-b`` exited 0.

.. code-block:: text

   B 6_final.gds  d57b293e38a4f1b8dcef8649abaff3acc91430562bd46d9759353ca13c1e51df
   B 6_final.odb  ca7b96a81db6afee9bfd688cff1dad9c7de1ffad0196a83081a51408e64fa1b8

B's LEF and SDC equal A's. Its Liberty differs from A's in 6 slow and 4
fast constraint values of pass-through inputs (up to 5.9 ps), beyond the
rebuilt check's 1% or 0.5 ps, because the two released pass-through nets
were routed again.

Not run: ``signoff run --release`` for A or B, and an uninterrupted
clean-clone run of either sign-off.
