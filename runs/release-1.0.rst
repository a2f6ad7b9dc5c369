.. ==============================================================
.. release-1.0.rst  Release 1.0 of steppings A and B
.. ==============================================================

===========================================
release-1.0: steppings A and B from one run
===========================================

Release 1.0 is the commit that adds this record, whose message names it
so. Its figures come from one run of ``make release CORES=14`` on a
clean clone of commit 384d165 with an empty HOME, uninterrupted, from
02:30 to 06:14 UTC on 2026-12-25 (3 h 44 min), which ended with exit
status 0. The commits after 384d165 up to the release change only
README.md, doc/ and runs/. What ran, in order:

1. Synthesis of A to its final database and GDS, with B's patched tree
   and its synthesis beside it.
2. A's views and layout picture, beside B's ECO and GDS; then B's views.
3. ``make signoff`` (A): the views and pictures again (up to date), the
   sign-off run with ``--record`` and the own checks.
4. ``make signoff-b`` (B): B's sign-off run with ``--record`` and B's own
   checks.
5. ``signoff run signoff/bahia_cfar.toml --release`` (A).
6. ``signoff run signoff/bahia_cfar_b.toml --release`` (B).

The four sign-off runs ran one after another, since two of them side by
side ran out of memory on this machine in an earlier attempt
(runs/route-6.rst).

Flow and database
=================

The stages of 384d165 rebuilt route-6's final database byte for byte
(SHA-256 below, equal to runs/route-6.rst), as every stage repeats
exactly at the pinned thread counts, so the stage figures of route-6
stand for this run: 2,112 hold buffers at the tree stage, 0 global
route overflow, 0 router markers, 1,290 + 2 hold buffers and 5 delay
cells in the ECO, 2,577 nets routed again. The GDS differs from
route-6's only in the date fields of its library and cell headers
(2,046 bytes), which the stream fills with the time of writing.

.. code-block:: text

   step                                         end (UTC)   took
   synthesis to A's final database and GDS      04:05       1 h 34 min
   A's views and picture                        04:13        8 min
   B's ECO and GDS (from 04:05)                 04:22       17 min
   B's views                                    04:31        9 min
   make signoff (A)                             04:59       28 min
   make signoff-b (B)                           05:31       32 min
   signoff run --release (A)                    05:52       21 min
   signoff run --release (B)                    06:14       23 min

Sign-off of A
=============

``signoff run signoff/bahia_cfar.toml -j 14 --record`` from ``make
signoff``, 22 minutes:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  bench        16 of 16 items passed, 29 s
   PASS  electrical   28 of 28 items passed, 286 s
   PASS  slack        63 of 63 items passed, 295 s
   PASS  lvs          11 of 11 items passed, 1056 s
   PASS  drc          3 of 3 items passed, 1316 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bahia_cfar: 30 passed; not applicable: frozen, levels, faults, record

The figures it wrote to runs/signoff.csv equal those of signoff-4. Slack
by check, mode and corner (``scripts/slack_table.py`` on its
report.json):

.. code-block:: text

   check             func slow    func typ   func fast   shif slow    shif typ   shif fast   capt slow    capt typ   capt fast
   setup                +0.421      +2.216      +2.804     +22.902     +25.594     +27.106     +22.902     +25.594     +27.106
   hold                 +0.172      +0.129      +0.061      +0.172      +0.129      +0.061      +0.172      +0.129      +0.061
   recovery             +2.454      +4.649      +5.864     +24.215     +26.362     +27.569     +24.215     +26.362     +27.569
   removal              +0.892      +0.531      +0.334      +0.487      +0.287      +0.161      +0.487      +0.287      +0.161
   output_setup         +2.672      +3.226      +3.444     +27.495     +28.409     +28.922     +27.495     +28.409     +28.922
   output_hold          +0.341      +0.197      +0.115      +0.341      +0.197      +0.115      +0.341      +0.197      +0.115

Other figures of the same report: clock skew 0.692 ns and port skew
0.306 ns as sign-off measures them, clock slew 93.6 ps, static IR drop
0.127% (1.53 mV), power 105.4 mW (workload run, typical corner),
5,707,418 um of wire, 0 router violations, 0 DRC violations, die area
4,960,932 um2 (goal at most 4,961,000), line and branch coverage 98.75%
and 96.78%, mutants caught 90% and 95% in control.

Own checks of the same ``make signoff``, each passed:

.. code-block:: text

   SCAN FLUSH PASSED: 8 chains, 40 ns shift clock      (6 x 2,328, 2,325 and 276 flops)
   reset-xcheck: PASSED with idle payload x and zero
   FLOORPLAN CHECK PASSED                               (utilization 60.0%, 496 spare groups, 3.47%, corridor 1,394.0 um)
   PASS masker write data         3.255  lane[1].u_lane.bank[1].u_sram.pin_write_data[12]_reg/D
   PASS masker FIFO input         3.278  lane[3].u_lane.masker_word[0]_reg/D
   views-bad: the sourcing SDC and the changed budget failed as expected

The path report now reads each corner's scaled SPEF (review case L7):
its worst clk_core endpoint at the slow corner is
``envelope_table.write_data[1]_reg/D`` at +0.421 ns, as in sign-off,
where route-6's report had read the nominal SPEF and listed 0.611 ns.

Clock tree
==========

``make clock-report`` in the same run, with per-corner extracted
parasitics (equal to route-6's):

.. code-block:: text

   clock     corner   sinks   min (ns)   max (ns)  mean (ns)  skew (ns)    ports spread (ns)
   clk_core  slow     16310      2.857      3.584      3.258      0.727      170      0.247
   clk_core  fast     16310      1.156      1.458      1.319      0.302      170      0.093
   clk_cap   slow       276      1.208      1.449      1.383      0.241      274      0.175
   clk_cap   fast       276      0.499      0.618      0.573      0.119      274      0.074

The clk_core skew target of 0.40 ns is not met; runs/route-6.rst gives
what limits it. The hold buffer count (2,112 at the tree stage, 1,292 in
the ECO) is above route-3's 661 in the ECO.

Hand-off views
==============

Every committed view equals the one that the run built, byte for byte:
the LEF, the slow and fast Liberty and the three SDC files of A in
views/ and of B in views/b. The rebuilt check of each sign-off run
compared them too (6 of 6).

B stepping
==========

B's ECO on this run's A database rebuilt route-6's B database byte for
byte (SHA-256 below); its GDS differs from route-6's B GDS only in
header dates, as A's does. From B's ECO reports:

.. code-block:: text

   spare groups used                 2 a lane: a whole group for the overflow bit, an OR2 for the clamp
   nets changed / listed             82 / 82   (80 touched, 2 held nets released)
   clock nets changed                0 of 5,521
   detailed route rounds, markers    2, 0      (round 1: 4 markers, 2 held nets released)
   antenna nets                      0
   new endpoints, worst hold (fast)  +0.106 ns (lane 2 word bit 15, every mode)
   new endpoints, worst setup (func) +3.192 ns (lane 3 overflow flop D)
   through the changed nets (func)   setup +1.874 ns (lane 0 context_detections[9]), hold +0.106 ns

``signoff run signoff/bahia_cfar_b.toml -j 14 --record -D start=...``
from ``make signoff-b``, 23 minutes:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 233 s
   PASS  slack        63 of 63 items passed, 316 s
   PASS  frozen       7 of 7 items passed, 415 s
   PASS  lvs          11 of 11 items passed, 1112 s
   PASS  drc          3 of 3 items passed, 1373 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS bahia_cfar-b: 31 passed; not applicable: levels, faults, record

frozen keeps ports, clock_tree, placement, base_layers, pins, pin_order
and outline against A's final database, and the goals hold cells added,
removed, resized and moved at 0. B's slack table equals A's above but
for output setup in func mode at the slow corner (+2.673 against
+2.672 ns). Own checks of the same ``make signoff-b``, each passed:

.. code-block:: text

   SCAN FLUSH PASSED: 8 chains, 40 ns shift clock       (B's netlist)
   xor: PASS 0 of 11 base layers differ, 13 of 35 metal layers changed, 119 s
   xor-bad: the moved Cont shape failed on Cont alone, and the reference matched itself
   eco-b-bad: the moved clock wire failed as expected
   eco-b-bad: the swapped mux legs failed as expected

The XOR compares B's GDS with the A GDS of the same run (SHA-256 in
build/xor/xor.rpt, equal to the one below). Its base layers, each with
0 polygons of difference: Activ (drawing and filler), GatPoly, Cont,
pSD, DigiBnd, SRAM, NWell, TEXT, Recog.diode and prBoundary. The
changed layers are Metal1 to Metal5, Via1 to Via4 and the Metal2 to
Metal5 fill.

Checksums
=========

SHA-256 of the released files, none of which is committed:

.. code-block:: text

   A 6_final.odb  0eb14972e408fafcc4f84725d2b4654744ae4f57f15b7a8341c84dc6563dd898
   A 6_final.gds  7f5f533256c951f2061a947fd6864b6d8a9ecf1dc1d8645a853adc87198eee67
   B 6_final.odb  ca7b96a81db6afee9bfd688cff1dad9c7de1ffad0196a83081a51408e64fa1b8
   B 6_final.gds  afdd35d855fa09f6145cbca5e717e0b5ddd80fd8fabb8a3641addf748207cdda

A GDS streamed again from the same database gets another SHA-256,
because of the header dates; the databases repeat exactly.

Release bars
============

``signoff run --release`` of each configuration, each in a folder of its
own after the recording runs, with the limits of signoff/ unchanged:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bahia_cfar: 31 passed; not applicable: frozen, levels, faults

   PASS  frozen       7 of 7 items passed, 424 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bahia_cfar-b: 32 passed; not applicable: levels, faults

Both reports say release true and list no check as not run, so the
release bars leave nothing open. The record check compared 17 figures
with runs/signoff.csv, which the recording runs had written with the
values already committed. The notes of both runs say what the passes
leave out: the kit's extra DRC rules (not run for a release of over
10,000 cells), the SRAMs as black boxes in DRC and LVS, 33 compare
points of the RTL-to-netlist check that rest on 20,000 random cycles,
equivalence with ``scan_en`` and ``test_mode`` at 0, power activity
without glitches, and max and min RC as the nominal capacitance times
1.12 and 0.88. The mutant survivors of signoff/pending (13, 19, 22 and
102) are within the mutant bars.

Open
====

- The clk_core skew target of 0.40 ns is not met (0.727 ns at the slow
  corner; best routed figure 0.675 ns in route-5), and the ECO places
  1,292 hold buffers against route-3's 661 (runs/route-6.rst).
- The GDS headers carry the time of writing, so the released GDS
  checksums are those of this run's files and a stream of the same
  database gives others.
- In the clock report, SRAM group and clock gate names overflow the name
  column and gate names keep the netlist's escape backslashes; its
  figures are not affected.
- Not run: the kit's extra DRC rules, and DRC or LVS inside the SRAMs.
