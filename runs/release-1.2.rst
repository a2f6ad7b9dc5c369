.. ==============================================================
.. release-1.2.rst  Release 1.2: bahia_cfar-hs beside a rebuilt bahia_cfar-lp
.. ==============================================================

=====================================================================
release-1.2: the speed grade at 140 MHz, with the derivative rebuilt
=====================================================================

Release 1.2 is the commit that adds this record, whose message names it
so. Its figures come from one run of ``make release-1.2 CORES=12`` on a
clean clone of commit 0a7aed9 with an empty HOME, uninterrupted, from
10:30:21 to 13:32:48 UTC on 2026-12-26 (3 h 02 min), which ended with
exit status 0. The clone sat beside the locked limits from the start, so
both sign-off runs compared them (lock: 3 of 3 items passed). The
commits after 0a7aed9 up to the release change only README.md, doc/
and runs/. What ran, in order (hs/release.mk):

1. ``make release-inputs release-lp-inputs``: A's and B's stage inputs
   against release 1.0's checksums and the derivative's against release
   1.1's. A and B were not rebuilt.
2. B's patched tree and the speed grade's tree on it (``make stepping-b
   hs-tree``).
3. Side by side: the speed grade from synthesis to its final database,
   GDS, views and pictures (``hs-final hs-gds hs-views hs-picture``),
   and the derivative from synthesis to its final database
   (``lp-final``), each at its own thread counts (6 a stage, 12 for
   routing, the antenna stage, the ECO rounds and the repair or fix
   stage).
4. ``make release-lp-database``: the derivative's final database against
   release 1.1's SHA-256 (signoff/release-1.1-databases.sha256).
5. ``make signoff-hs``: the speed grade's sign-off run with ``--record``
   and its own checks.
6. ``signoff run signoff/bahia_cfar_hs.toml -j 12 --release --out
   build/signoff/release_hs``.

A first attempt from commit 25d0ba0 stopped within a second, because the
two flows of step 3 both rewrote B's source stamp and one of them found
the other's temporary file gone (``mv: cannot stat
'build/stepping_b/sources.sha256.new'``). Commit 0a7aed9 runs both flows
with that stamp held (``make -o``), since step 2 has just written it,
and the run above was started again from a new clone.

.. code-block:: text

   step                                              end (UTC)   took
   stage inputs of A, B and the derivative           10:30:21     0 s
   B's patched tree, speed grade tree                10:30:21     0 s
   speed grade: synthesis                            10:31:51     2 min
   speed grade: floorplan, scan, grid, spares        10:32:45     1 min
   speed grade: placement and repair                 10:39:12     6 min
   speed grade: tree stage                           10:43:43     5 min
   speed grade: global route                         10:49:15     6 min
   speed grade: detailed route                       11:10:52    22 min
   speed grade: antenna stage                        11:25:47    15 min
   speed grade: ECO rounds 1, 2, 3                   12:29:49    64 min
   speed grade: fix stage                            12:38:40     9 min
   speed grade: final stage, GDS                     12:44:41     6 min
   speed grade: views and pictures                   12:52:30     8 min
   derivative: synthesis                             10:31:50     2 min
   derivative: floorplan, scan, grid, spares         10:32:43     1 min
   derivative: placement and repair                  10:39:12     6 min
   derivative: tree stage                            10:43:33     4 min
   derivative: global route                          10:48:14     5 min
   derivative: detailed route                        11:09:38    21 min
   derivative: antenna stage                         11:18:00     8 min
   derivative: ECO rounds 1, 2, 3                    12:14:06    56 min
   derivative: repair stage                          12:32:09    18 min
   derivative: final stage                           12:35:40     4 min
   release-lp-database                               12:52:31     1 s
   make signoff-hs                                   13:15:29    23 min
   signoff run --release                             13:32:48    17 min

Flow and databases
==================

The speed grade's flow of commit 0a7aed9 (hs/, unchanged since 048ee53)
built, from synthesis, the same final database as run hs-4 byte for
byte: each of the 17 stage databases, from 1_synth.odb through
5_4_eco3.odb and the fix stage's 5_4_eco.odb to 6_final.odb, has the
SHA-256 of hs-4's database of the same name. hs-4 had taken synthesis to
global placement from hs-2 and run the rest in the working copy
(runs/hs-4.rst); this run is the
first to run the committed flow from synthesis to GDS in one go, and its
result is the same. The stage figures of runs/hs-4.rst therefore stand
for this run. The views that the run built equal the committed views/hs
byte for byte, and the pictures that it drew equal the committed
doc/img/hs_layout.png and doc/img/hs_clock_tree.png, so the clone had no
changed file after the run.

The derivative's final database equals release 1.1's. Each of its 17
stage databases also equals the one of the same name in the working
copy's build, whose final database is release 1.1's.

.. code-block:: text

   sha256sum --check --strict signoff/release-1.1-databases.sha256
   build/lp/flow/6_final.odb: OK

A's and B's stage inputs passed their release 1.0 checksums and the
derivative's its release 1.1 checksums:

.. code-block:: text

   release-inputs: 122 inputs of A and B equal release 1.0's
   release-lp-inputs: 123 inputs of the derivative equal release 1.1's

A's and B's databases were not rebuilt in this release. Their released
databases and GDS are those of release 1.0 (runs/release-1.0.rst). The
derivative's released GDS stays release 1.1's, since release 1.2
rebuilds its database only.

Sign-off of the speed grade
===========================

``signoff run signoff/bahia_cfar_hs.toml -j 12 --record`` from ``make
signoff-hs``, from 12:52:31 UTC (excerpt):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  bench        16 of 16 items passed, 30 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  electrical   28 of 28 items passed, 248 s
   PASS  slack        63 of 63 items passed, 262 s
   PASS  gatesim      24 of 24 items passed, 447 s
   PASS  clocks       24 of 24 items passed, 449 s
   PASS  mutants      2 of 2 items passed, 461 s
   PASS  power        4 of 4 items passed, 518 s
   PASS  ir           2 of 2 items passed, 650 s
   PASS  lvs          11 of 11 items passed, 905 s
   PASS  drc          3 of 3 items passed, 1112 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bahia_cfar-hs: 30 passed; not applicable: frozen, levels, faults, record

The figures it wrote to runs/signoff.csv equal hs-4's rows, so the file
did not change. The slack by check, mode and corner is listed below
(``scripts/slack_table.py`` on the recording run's report.json).

.. code-block:: text

   check             func slow    func typ   func fast   shif slow    shif typ   shif fast   capt slow    capt typ   capt fast
   setup                +0.274      +1.610      +1.998     +22.350     +25.463     +27.125     +22.350     +25.463     +27.125
   hold                 +0.244      +0.141      +0.077      +0.244      +0.141      +0.077      +0.244      +0.141      +0.077
   recovery             +1.082      +3.450      +4.765     +21.667     +24.921     +26.771     +21.667     +24.921     +26.771
   removal              +1.445      +0.803      +0.451      +0.679      +0.372      +0.174      +0.679      +0.372      +0.174
   output_setup         +1.413      +2.100      +2.312     +27.398     +28.350     +28.889     +27.398     +28.350     +28.890
   output_hold          +0.422      +0.235      +0.130      +0.422      +0.235      +0.130      +0.422      +0.235      +0.130

Other figures of the same report: clock skew 0.150 ns and port skew
0.082 ns as sign-off measures them, clock latency 2.072 ns, clock slew
123.7 ps, static IR drop 0.181% (2.17 mV), power 85.020 mW (workload
run, typical corner; clock network 23.14 mW), 5,925,399 um of wire, 0
router violations, 0 DRC violations, utilization 55.3%, die area
4,960,932 um2 (A's), line and branch coverage 98.78% and 96.90%, mutants
caught 90% and 95% in control, bench shot 520 cycles and latency 470
cycles.

The own checks of the same ``make signoff-hs`` each passed (exit status
0):

.. code-block:: text

   SCAN FLUSH PASSED: 8 chains, 40 ns shift clock      (6 x 2,413, 2,412 and 276 flops)
   reset-xcheck: PASSED with idle payload x and zero    (the speed grade's RTL)
   FLOORPLAN CHECK PASSED                               (utilization 55.3%, 512 spare groups, 3.93%,
                                                         corridor 1,420.9 um)
   PASS masker write data         1.989  lane[3].u_lane.masker_write_data[9]_reg/D
   PASS masker FIFO input         2.434  lane[2].u_lane.masker_word[23]_reg/D
   clock report (below)
   PIN CHECK PASS                                       (clock inputs 9.4 fF at most, data and reset
                                                         inputs 5.5 fF at most, 401 pins equal to A's LEF)

Census
======

``make hs-census CENSUS_ODB=build/hs/flow/6_final.odb
CENSUS_NAME=release_final`` in the clone after the run ended, not part
of ``make release-1.2``, on the run's final database, every mode, both
corners. It took a minute and a half and found no failing endpoint in
any class (setup and recovery under +0.150 ns, hold and removal under
+0.030 ns), the same as hs-4's census. The worst endpoint of each class
is listed below, late checks at the slow corner and early checks at the
fast corner.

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

The census reads the flow's own timing of the final database, whose
fast-corner figures differ from sign-off's: hold +0.060 ns at the
``s_axis_tdata`` inputs against sign-off's +0.077 ns, and removal +0.156
against +0.174 ns.

Clock tree
==========

The clock report of ``make signoff-hs`` in the same run (extracted, slow
and fast RC) is listed below, the 17 SRAM clock pins apart from the
registers.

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

Every register has 8 or 9 cells above it (a gate counting as one) and
every SRAM clock pin 5.

Power
=====

``make power-groups-hs CORES=4`` in the clone after the run ended, on
the run's final database (sign-off's power check alone, workload run,
typical corner), 13:42 to 13:46 UTC, not part of ``make release-1.2``.
The groups add up to sign-off's 85.020 mW and equal hs-4's table
(runs/hs-4.rst, section 6).

.. code-block:: text

   group                           cells power (mW)
   SRAMs                               9       7.92
   clock cells, level 01               2       0.05
   clock cells, level 02               2       0.08
   clock cells, level 03               2       0.15
   clock cells, level 04               8       0.37
   clock cells, level 05              31       1.40
   clock cells, level 06             177       4.13
   clock cells, level 07             170       0.81
   clock cells, level 08            1110       3.66
   clock cells, level 09            2427       9.89
   clock gates                       917       2.59
   data logic                      87315      12.27
   hold buffers                      324       0.25
   registers                       17166      41.44
   total                                      85.02
   power_mw               groups    85.020  sign-off    85.020
   clock_power_mw         groups    23.140  sign-off    23.140
   sequential_power_mw    groups    41.444  sign-off    41.444
   macro_power_mw         groups     7.919  sign-off     7.919

Against the derivative of release 1.1 at 120 MHz:

.. code-block:: text

   group                        release 1.1 (mW)   release 1.2 (mW)   release 1.2 cells
   clock cells, all levels           17.86              20.54              3,929
   clock gates                        2.24               2.59                917
   registers                         35.05              41.44             17,166
   SRAMs                              6.79               7.92                  9
   hold buffers                       0.50               0.25                324
   data logic                        10.50              12.27             87,315
   total                             72.95              85.02

Release bars
============

``signoff run signoff/bahia_cfar_hs.toml -j 12 --release --out
build/signoff/release_hs``, 13:15:29 to 13:32:48 UTC, with the limits
of signoff/ unchanged (excerpt):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  slack        63 of 63 items passed, 263 s
   PASS  clocks       24 of 24 items passed, 428 s
   PASS  power        4 of 4 items passed, 469 s
   PASS  lvs          11 of 11 items passed, 856 s
   PASS  drc          3 of 3 items passed, 1030 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bahia_cfar-hs: 31 passed; not applicable: frozen, levels, faults

The 31 passes are the recording run's 30 checks and record. The report
says release true and lists no check as not run. The record check
compared 17 figures with runs/signoff.csv, which the recording run had
written with the values already committed. The notes of the run say
what the passes leave out: the kit's extra DRC rules (not run for a
release of over 10,000 cells), the SRAMs as black boxes in DRC and LVS,
33 of 51,893 compare points of the RTL-to-netlist check that rest on
20,000 random cycles, equivalence with ``scan_en`` and ``test_mode`` at
0, power activity without glitches, and max and min RC as the nominal
capacitance times 1.12 and 0.88. The mutant survivors 13, 20, 23 and 100
(signoff/pending) are within the mutant bars.

Targets
=======

The speed grade's targets against this run are listed below.

.. code-block:: text

   target                                       release-1.2               met
   clk_core at 7.143 ns, setup at least +0.15   +0.274 ns (slow)          yes
   hold at least +0.030 ns, every mode          +0.077 ns (fast)          yes
   power at most 100 mW                         85.020 mW                 yes
   recovery at least +0.15 ns (slow)            +1.082 ns                 yes
   removal at least +0.030 ns (fast)            +0.174 ns (shift and      yes
                                                capture), +0.451 ns (func)
   output hold at least +0.030 ns (fast)        +0.130 ns                 yes
   clk_core skew at most 0.40 ns (slow)         0.157 ns (clock report),  yes
                                                0.150 ns (sign-off)
   clk_core mean insertion at most 2.2 ns       2.176 ns                  yes
   hold buffers under 1,000 (tree and ECO)      322 and 2 delay cells     yes
                                                (hs-4, same database)
   SRAM clock pins early, read setup met        lead 0.713 to 1.030 ns,   yes
                                                read setup +0.371 ns
   no SRAM output buffered                      none                      yes
   path reserves at least 0.6 ns                1.989 and 2.434 ns        yes
   data and reset inputs at most 10 fF,         5.5 fF and 9.4 fF         yes
   clocks at most 20 fF (slow)
   A's outline and pins                         401 pins equal            yes
   spares at least 2%, within 100 um            3.93%, 512 groups         yes
   IR drop within 3%                            0.181%                    yes
   derivative's database as release 1.1         OK                        yes
   A's, B's and the derivative's stage inputs   122 and 123 equal         yes

Checksums
=========

SHA-256 of the released files of the speed grade, none of which is
committed:

.. code-block:: text

   hs 6_final.odb  24cbe57f0ee7d625763c1d9eda3721c2a12ff247e4fd3896d919f9fc0cedd4e4
   hs 6_final.gds  a5634c234e8fafd842f81dbe75459b62b43f8df38af7c6627933711613709750

The GDS header carries the time of writing, so another stream of the
same database gets another SHA-256; the database repeats exactly.

Open
====

- Not run: the kit's extra DRC rules, and DRC or LVS inside the SRAMs.
- The reset synchronizer's output is not held to Metal4 and Metal5,
  since the flow's global router takes a layer range for clock nets
  only. Recovery keeps +1.082 ns.
- Release 1.2 streams no new GDS of A, B or the derivative. Their
  released GDS are those of releases 1.0 and 1.1.
