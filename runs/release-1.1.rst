.. ==============================================================
.. release-1.1.rst  Release 1.1: bahia_cfar-lp beside A and B of 1.0
.. ==============================================================

==================================================================
release-1.1: the low-power derivative, with A and B of release 1.0
==================================================================

Release 1.1 is the commit that adds this record, whose message names it
so. Its figures come from one run of ``make release-1.1 CORES=12`` on a
clean clone of commit 524c3ee with an empty HOME, uninterrupted, from
23:20:48 UTC on 2026-12-25 to 02:15:00 UTC on 2026-12-26 (2 h 54 min), which
ended with exit status 0. The commits after 524c3ee up to the
release change only README.md, doc/ and runs/. What ran, in order
(lp/release.mk):

1. B's patched tree (``make stepping-b``), which the derivative is
   synthesized from.
2. Side by side: the derivative from synthesis to its final database,
   GDS, views and pictures (``lp-final lp-gds lp-views lp-picture``, 6
   threads a stage, 12 for routing, the ECO rounds and the repair
   stage); and A from synthesis to its final database, then B's
   synthesis and ECO on it.
3. ``make release-databases``: A's and B's final databases against
   release 1.0's SHA-256 (signoff/release-1.0-databases.sha256).
4. ``make signoff-lp``: the derivative's sign-off run with ``--record``
   and its own checks.
5. ``signoff run signoff/bahia_cfar_lp.toml -j 12 --release --out
   build/signoff/release_lp``.

The clone sat in a folder without the locked limits beside it, so the
lock check of step 4 read N/A. The folder with the locked limits was
linked beside the clone at 01:55:51, one second before step 5 began,
which compared them (lock: 2 of 2 items passed), and ``signoff lock``
in the clone then ended in LOCK PASS. Nothing else was touched during
the run.

.. code-block:: text

   step                                              end (UTC)   took
   B's patched tree                                  23:20:49     1 s
   derivative: synthesis                             23:22:02     1 min
   derivative: floorplan, scan, grid, spares         23:22:48     1 min
   derivative: placement and repair                  23:29:02     6 min
   derivative: tree stage                            23:33:28     4 min
   derivative: global route                          23:38:04     5 min
   derivative: detailed route                        23:56:54    19 min
   derivative: antenna stage                         00:05:18     8 min
   derivative: ECO rounds 1, 2, 3                    01:01:31    56 min
   derivative: repair stage                          01:17:24    16 min
   derivative: final stage, GDS                      01:23:43     6 min
   derivative: views and pictures                    01:31:20     8 min
   A: synthesis to final database (from 23:20:49)    01:03:30    1 h 43 min
   B: synthesis and ECO                              01:20:59    17 min
   release-databases                                 01:31:21     1 s
   make signoff-lp                                   01:55:52    24 min
   signoff run --release                             02:15:00    19 min

Flow and database
=================

The derivative's flow of commit 524c3ee (lp/, unchanged since 214f6cb)
built, from synthesis, the same final database as run lp-3 byte for
byte: every stage database that both runs wrote has the same SHA-256,
from 1_synth.odb through 5_4_eco3.odb to 6_final.odb. lp-3 had run its
stages up to placement in lp-2 and the rest in several goes
(runs/lp-3.rst); this run is the first to run the committed flow from
synthesis to GDS in one go, and its result is the same. The stage
figures of runs/lp-3.rst (tree stage, global route, routing, ECO
rounds, repair stage) therefore stand for this run. The views that the
run built equal the committed views/lp byte for byte, and the pictures
that it drew equal the committed doc/img/lp_layout.png and
doc/img/lp_clock_tree.png.

A's final database and B's equal release 1.0's (``make
release-databases``):

.. code-block:: text

   sha256sum --check --strict signoff/release-1.0-databases.sha256
   build/flow/6_final.odb: OK
   build/stepping_b/flow/6_final.odb: OK

Sign-off of the derivative
==========================

``signoff run signoff/bahia_cfar_lp.toml -j 12 --record`` from ``make
signoff-lp``, 01:31:24 to 01:51 UTC:

.. code-block:: text

   N/A   lock         no locked limits beside the clone, so nothing was compared (wording shortened)
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 36 s
   PASS  placement    3 of 3 items passed, 54 s
   PASS  size         2 of 2 items passed, 61 s
   PASS  structure    6 of 6 items passed, 74 s
   PASS  antenna      1 of 1 items passed, 105 s
   PASS  equiv        6 of 6 items passed, 165 s
   PASS  coverage     3 of 3 items passed, 166 s
   PASS  grid         7 of 7 items passed, 211 s
   PASS  macros       11 of 11 items passed, 277 s
   PASS  parasitics   3 of 3 items passed, 294 s
   PASS  electrical   28 of 28 items passed, 296 s
   PASS  corners      15 of 15 items passed, 306 s
   PASS  slack        63 of 63 items passed, 306 s
   PASS  crossings    5 of 5 items passed, 316 s
   PASS  mutants      2 of 2 items passed, 391 s
   PASS  gatesim      24 of 24 items passed, 479 s
   PASS  exceptions   3 of 3 items passed, 491 s
   PASS  clocks       24 of 24 items passed, 495 s
   PASS  constrained  26 of 26 items passed, 496 s
   PASS  sdc          30 of 30 items passed, 505 s
   PASS  routing      5 of 5 items passed, 548 s
   PASS  power        4 of 4 items passed, 573 s
   PASS  rtl          7 of 7 items passed, 682 s
   PASS  ir           2 of 2 items passed, 718 s
   PASS  lvs          11 of 11 items passed, 972 s
   PASS  drc          3 of 3 items passed, 1184 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bahia_cfar-lp: 29 passed; not applicable: lock, frozen, levels, faults, record

The figures it wrote to runs/signoff.csv equal lp-3's rows, so the
file did not change.

Slack by check, mode and corner (``scripts/slack_table.py`` on the
report.json of the release-bar run, whose figures equal the recording
run's):

.. code-block:: text

   check             func slow    func typ   func fast   shif slow    shif typ   shif fast   capt slow    capt typ   capt fast
   setup                +0.487      +2.146      +2.788     +22.178     +25.154     +26.831     +22.178     +25.154     +26.831
   hold                 +0.214      +0.127      +0.080      +0.214      +0.127      +0.080      +0.214      +0.127      +0.080
   recovery             +1.112      +3.995      +5.608     +22.292     +25.306     +27.012     +22.292     +25.306     +27.012
   removal              +1.750      +0.972      +0.552      +0.478      +0.252      +0.125      +0.478      +0.252      +0.125
   output_setup         +2.439      +3.026      +3.341     +27.406     +28.388     +28.939     +27.406     +28.388     +28.939
   output_hold          +0.450      +0.254      +0.145      +0.450      +0.254      +0.145      +0.450      +0.254      +0.145

Other figures of the same report: clock skew 0.291 ns and port skew
0.174 ns as sign-off measures them, clock slew 124.2 ps, static IR drop
0.176% (2.11 mV), power 72.946 mW (workload run, typical corner; clock
network 20.11 mW), 5,872,889 um of wire, 0 router violations, 0 DRC
violations, utilization 54.7%, die area 4,960,932 um2 (A's), line and
branch coverage 98.76% and 96.82%, mutants caught 90% and 95% in
control.

Own checks of the same ``make signoff-lp``, each passed (exit status 0):

.. code-block:: text

   SCAN FLUSH PASSED: 8 chains, 40 ns shift clock      (7 x 2,332 and 2,329, and 276 flops)
   reset-xcheck: PASSED with idle payload x and zero    (the derivative's RTL)
   FLOORPLAN CHECK PASSED                               (utilization 54.7%, 512 spare groups, 3.99%,
                                                         corridor 1,420.9 um)
   PASS masker write data         2.654  lane[1].u_lane.masker_write_data[3]_reg/D
   PASS masker FIFO input         3.856  lane[1].u_lane.masker_word[15]_reg/D
   clock report (below)
   PIN CHECK PASS                                       (clock inputs 9.3 fF at most, data and reset
                                                         inputs 5.3 fF at most, 401 pins equal to A's LEF)

Clock tree
==========

``make lp-clock-report`` in the same run, extracted, slow and fast RC:

.. code-block:: text

   clock     corner   sinks   min (ns)   max (ns)  mean (ns)  skew (ns)    ports spread (ns)
   clk_core  slow     16338      2.052      2.357      2.174      0.305      170      0.183
   clk_core  fast     16338      0.800      0.904      0.852      0.104      170      0.035
   clk_cap   slow       276      1.694      1.772      1.726      0.079      274      0.046
   clk_cap   fast       276      0.652      0.682      0.667      0.030      274      0.015

Every clk_core sink has nine cells above it, a gate counting as one
(hub, lane and spare groups: 8 buffers and 1 gate, or 9 buffers for
free registers). SRAM clock pins arrive at 2.128 to 2.187 ns, within
the registers' spread.

Power
=====

``make power-groups-lp CORES=8`` in the clone after the run ended, on
the run's final database (its own ``signoff run --only power``,
workload run, typical corner); not part of ``make release-1.1``. The
groups add up to sign-off's 72.946 mW and equal lp-3's table:

.. code-block:: text

   group                           cells power (mW)
   SRAMs                               9       6.79
   clock cells, level 01               2       0.05
   clock cells, level 02               2       0.07
   clock cells, level 03               2       0.13
   clock cells, level 04               8       0.32
   clock cells, level 05              28       1.07
   clock cells, level 06             175       3.64
   clock cells, level 07             181       0.75
   clock cells, level 08            1117       3.27
   clock cells, level 09            2360       8.56
   clock gates                       913       2.24
   data logic                      87630      10.50
   hold buffers                      686       0.50
   registers                       16597      35.05
   total                                      72.95
   power_mw               groups    72.946  sign-off    72.946
   clock_power_mw         groups    20.113  sign-off    20.113

Against release 1.0's A (runs/lp-1.rst, same workload run and corner):

.. code-block:: text

   group                       A (release 1.0)       release-1.1
                               cells    mW          cells     mW
   clock cells, all levels     6,300   50.78        3,875   17.86
   clock gates                   446    1.05          913    2.24
   registers                  16,569   34.96       16,597   35.05
   SRAMs                           9    6.79            9    6.79
   hold buffers                3,578    1.07          686    0.50
   data logic                      \-  10.76       87,630   10.50
   total                               105.43               72.95

Release bars
============

``signoff run signoff/bahia_cfar_lp.toml -j 12 --release --out
build/signoff/release_lp``, 01:55:52 to 02:15:00 UTC, with the limits
of signoff/ unchanged:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  slack        63 of 63 items passed, 252 s
   PASS  clocks       24 of 24 items passed, 428 s
   PASS  power        4 of 4 items passed, 519 s
   PASS  lvs          11 of 11 items passed, 895 s
   PASS  drc          3 of 3 items passed, 1138 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bahia_cfar-lp: 31 passed; not applicable: frozen, levels, faults

(the 31 passes are the recording run's 29 checks, lock and record; the
lines above are an excerpt). The report says release true and lists no
check as not run, so the release bars leave nothing open. The record
check compared 17 figures with runs/signoff.csv, which the recording run
had written with the values already committed. The notes of the run say
what the passes leave out: the kit's extra DRC rules (not run for a
design of over 10,000 cells), the SRAMs as black boxes in DRC and LVS,
33 of 50,234 compare points of the RTL-to-netlist check that rest on
20,000 random cycles, equivalence with ``scan_en`` and ``test_mode`` at
0, power activity without glitches, and max and min RC as the nominal
capacitance times 1.12 and 0.88. The mutant survivors 13, 19, 22 and 102
(signoff/pending) are within the mutant bars.

Targets
=======

.. code-block:: text

   target                                       release-1.1               met
   power at most 84 mW                          72.946 mW                 yes
   setup at least +0.40 ns (slow)               +0.487 ns                 yes
   hold, removal, output hold at least +0.030   hold +0.080, removal
                                                +0.125, output hold
                                                +0.145 ns (fast)                   yes
   clk_core skew at most 0.40 ns (slow)         0.305 ns (clock report),  yes
                                                0.291 ns (sign-off)
   clk_core mean insertion at most 2.2 ns       2.174 ns                  yes
   hold buffers under 1,000 (tree and ECO)      684 and 2 delay cells     yes
                                                (final netlist, lp-3)
   clock slew at the registers, typ             124.18 ps (at most 150)   yes
   data and reset inputs at most 10 fF,         5.3 fF and 9.3 fF         yes
   clocks at most 20 fF (slow)
   A's pins                                     401 pins equal            yes
   A's and B's databases as release 1.0         both OK                   yes

Checksums
=========

SHA-256 of the released files of the derivative, none of which is
committed:

.. code-block:: text

   lp 6_final.odb  97c70551d7302c5ce70a899428d0cca714d1252eb93088a89877fb6ff7ffa2fd
   lp 6_final.gds  39f01837feb73f15df0d45e7048df913b60c8b11f26ce23ef9dc6577c45edf8d

A's and B's final databases are those of release 1.0 (runs/release-1.0.rst).
The derivative's GDS headers carry the time of writing, so a stream of
the same database gets another SHA-256; the database repeats exactly.

Open
====

- The GDS headers carry the time of writing, so the released GDS
  checksum is this run's file's.
- Not run: the kit's extra DRC rules, and DRC or LVS inside the SRAMs.
- Release 1.1 does not stream A's and B's GDS again; their released
  GDS are those of release 1.0.
