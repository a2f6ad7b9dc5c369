.. ==============================================================
.. lp-3.rst  Third layout of bahia_cfar-lp: signed off
.. ==============================================================

===============================================================
lp-3: balanced tree, repair stage and sign-off of bahia_cfar-lp
===============================================================

lp-3 is the derivative's flow of commit 214f6cb from the tree stage to
GDS, views and ``make signoff-lp CORES=12``. It ran in a second checkout
of the repository with its own build folder, at 6 threads (12 for
routing and the ECO), from lp-2's placed database: synthesis, floorplan
and placement have the same inputs in both (runs/lp-2.rst). It is not
the clean-clone run of release 1.1, which has not been made. Its steps,
in order:

1. Tree stage, global route, detailed route and antenna stage with the
   settings of commit ef74f5e. Global route ran a second time, before
   detailed routing, once the repair of the scan enable's nets (below)
   was added to lp/grt.tcl.
2. Two ECO rounds that balance the tree and repair. A timing run on
   the final database then read +0.0298 ns of hold on
   ``s_axis_tdata[55]`` at the fast corner (target 0.030), so a third
   round that repairs without balancing was added (ef74f5e) and run on
   the second's extraction.
3. GDS, views and a first sign-off run: SIGNOFF FAIL on clock slew at
   22 register clock pins and one SRAM output over its capacitance
   limit (section "First sign-off run").
4. The repair stage lp/fix.tcl (commit 264478e, hold repair added in
   81030c0) on the third round's extraction, the final stage, GDS,
   views and a second sign-off run: SIGNOFF FAIL on the skew goal
   (0.514 ns), since the slew repair had made 39 tree cells stronger on
   every level, distribution buffers among them.
5. The repair stage with the slew repair on the leaves alone (commit
   214f6cb), the final stage, GDS, views and pictures, and the sign-off
   run of this record (section "Sign-off").

What changed from lp-2
======================

From the causes that lp-2's stage-by-stage reading gave:

- Trunk repeaters every 1,200 um, so the legs from the branch point
  (346 to 1,009 um) have none: three trunk stages below the root, as in
  lp-1, where lp-2 had four.
- The tree stage sizes the buffers behind the gates in sg13g2_buf_2 to
  sg13g2_buf_8 only (lp-2: sg13g2_buf_1 to sg13g2_buf_16).
- The ECO's balance may use the delay cells sg13g2_dlygate4sd2_1 and
  sg13g2_dlygate4sd1_1 below sg13g2_buf_1 for the buffers behind the
  gates and sg13g2_dlygate4sd1_1 for the leaves, and moves a cell that
  the tree stage left outside a level's sizes into them first.
- Global route repairs the scan enable's nets again with the case
  analysis lifted, since the tree stage's gate clones hang on them
  (lp-2: 3.2 ns slew on the clones' SCE pins).
- A third ECO round repairs without balancing, and the repair stage
  (lp/fix.tcl) makes leaves stronger where their registers see more
  than 0.20 ns of clock slew at the slow corner, buffers SRAM outputs
  over 60 fF and repairs hold again.

Clock tree
==========

The ECO rounds, on each round's own extraction (stage reports):

.. code-block:: text

   round                     leaf spread before / after   median   tree cells resized   nets routed again
   1 (balance, repair)       0.640 / 0.356 ns             2.197    372                  317
   2 (balance, repair)       0.270 / 0.242 ns             2.176    180                   70
   3 (repair)                0.261 ns                      \-        0                   28
   repair stage              \-                            \-       20 leaves (slew)      32

The routing of the first round's changes moved the spread from 0.356
to 0.270 ns, the second round's from 0.242 to 0.261 ns.

``make lp-clock-report`` on the final database (extracted, slow and
fast RC), from ``make signoff-lp``:

.. code-block:: text

   clock     corner   sinks   min (ns)   max (ns)  mean (ns)  skew (ns)    ports spread (ns)
   clk_core  slow     16338      2.052      2.357      2.174      0.305      170      0.183
   clk_core  fast     16338      0.800      0.904      0.852      0.104      170      0.035
   clk_cap   slow       276      1.694      1.772      1.726      0.079      274      0.046
   clk_cap   fast       276      0.652      0.682      0.667      0.030      274      0.015

   group                               sinks slow min     mean      max      buffers    gates
   clk_core hub gated                   1271    2.081    2.182    2.357          8-8      1-1
   clk_core hub free                     163    2.108    2.152    2.226          9-9      0-0
   clk_core lane 0 gated                3440    2.096    2.163    2.244          8-8      1-1
   clk_core lane 1 gated                3372    2.119    2.203    2.264          8-8      1-1
   clk_core lane 2 gated                3406    2.067    2.146    2.226          8-8      1-1
   clk_core lane 3 gated                3372    2.119    2.190    2.246          8-8      1-1
   clk_core spare flops free             512    2.052    2.157    2.240          9-9      0-0

Every clk_core sink has nine cells above it, a gate counting as one
(delay cells count with the buffers). Skew 0.305 ns in the clock report
and 0.291 ns in sign-off (target 0.40), mean insertion 2.174 ns (target
2.2). The latest sinks are port registers of the hub (2.357 ns), the
earliest spare flops (2.052 ns). The tree has 3,875 cells, 131 of them
delay cells, and 913 gates (445 and 468 clones); the picture of the
clk_core tree is doc/img/lp_clock_tree.png.

.. code-block:: text

   figure (slow corner unless named)   lp-1       lp-2       lp-3
   clk_core skew, clock report         0.552      0.456      0.305 ns
   clk_core skew, sign-off             0.525        \-       0.291 ns
   clk_core mean insertion             2.131      2.321      2.174 ns
   clk_core skew, fast corner          0.207      0.173      0.104 ns
   trunk stages below the root         3          4          3
   cells above every sink              9          10         9
   hold buffers and delay cells        983        711        686
   clock slew at the registers (typ)   147          \-       124 ps

Stages
======

.. code-block:: text

   stage / figure                          lp-2                        lp-3
   tree stage: gates, clones, trunk         913, 468, 4 stages          913, 468, 3 stages
   tree stage hold buffers                  482 + 6                     449 + 23
   tree stage setup / hold                  +0.648 / +0.042 ns          +0.668 / +0.042 ns
   global route: buffers on scan nets          \-                       212 in 138 nets
   global route overflow                    0                           0
   global route setup / hold                +0.497 / +0.045 ns          +0.462 / +0.029 ns
   detailed route markers                   0                           0
   antenna nets after route, rounds         18 -> 0, 2                  21 -> 0, 1
   ECO rounds                               2                           3 and the repair stage
   repair stage                                \-                       20 leaves stronger, 2 SRAM outputs
                                                                        buffered, 14 hold buffers, 32 nets
   final flow report setup / hold           +0.573 / +0.080 ns          +0.487 / +0.071 ns
   hold buffers and delay cells (final)     709 + 2                     684 + 2
   tree cells (final)                       3,881 and 913 gates         3,875 (131 delay cells) and 913 gates

First sign-off run
==================

``make signoff-lp CORES=12`` after the three ECO rounds, without the
repair stage:

.. code-block:: text

   SIGNOFF FAIL bahia_cfar-lp (not signed off): 27 passed; failed: clocks, electrical
   FAIL  electrical   25 of 28 items passed
           capacitance/{func,shift,capture}/slow: envelope_table.u_macro/A_DOUT[2] 65.56 fF (at most 64)
   FAIL  clocks       21 of 24 items passed
           slew/{func,shift,capture}/typ: 231.97 ps (at most 150), 22 of 16597 pins over
   PASS  goals        7 of 7 items passed
   figures: power_mw=72.897 setup_slack_ns=0.4873 hold_slack_ns=0.0768 clock_skew_ns=0.2562
            clock_latency_ns=2.071 clock_slew_ps=231.97

The 22 clock pins sit behind three sg13g2_buf_1 leaves (375, 282 and
250 ps at the slow corner) that the balance had made weaker; pins at
235 ps slow passed. The SRAM output is one of the envelope table's,
whose net the ECO's electrical repair does not buffer. Everything else
passed, the own checks too: scan flush of 8 chains, reset check,
floorplan check (utilization 54.7%, 512 spare groups, 3.99%), path
report (reserves 2.654 and 3.856 ns), clock report (skew 0.269 ns,
mean 2.175 ns) and pin check.

The repair stage (lp/fix.tcl) then made the 39 tree cells whose loads
saw more than 0.20 ns slow stronger, buffered two envelope table
outputs (63.7 and 65.6 fF) and repaired hold again (93 hold buffers).
Its second sign-off run passed clocks and electrical (clock slew
124 ps) but failed the skew goal at 0.514 ns: the stronger distribution
buffers had moved whole subtrees earlier. The repair keeps to the
leaves since.

Sign-off
========

``make signoff-lp CORES=12`` on lp-3's final database, from 22:20 to
22:38 UTC for the sign-off run (``signoff run
signoff/bahia_cfar_lp.toml -j 12 --record``):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   lock         no locked limits beside the clone, so nothing was compared (wording shortened)
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 27 s
   PASS  placement    3 of 3 items passed, 40 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    6 of 6 items passed, 58 s
   PASS  antenna      1 of 1 items passed, 89 s
   PASS  crossings    5 of 5 items passed, 163 s
   PASS  equiv        6 of 6 items passed, 166 s
   PASS  coverage     3 of 3 items passed, 207 s
   PASS  grid         7 of 7 items passed, 217 s
   PASS  macros       11 of 11 items passed, 269 s
   PASS  parasitics   3 of 3 items passed, 308 s
   PASS  electrical   28 of 28 items passed, 310 s
   PASS  corners      15 of 15 items passed, 317 s
   PASS  slack        63 of 63 items passed, 318 s
   PASS  mutants      2 of 2 items passed, 385 s
   PASS  gatesim      24 of 24 items passed, 431 s
   PASS  exceptions   3 of 3 items passed, 462 s
   PASS  clocks       24 of 24 items passed, 463 s
   PASS  constrained  26 of 26 items passed, 463 s
   PASS  sdc          30 of 30 items passed, 465 s
   PASS  power        4 of 4 items passed, 516 s
   PASS  routing      5 of 5 items passed, 545 s
   PASS  ir           2 of 2 items passed, 657 s
   PASS  rtl          7 of 7 items passed, 670 s
   PASS  lvs          11 of 11 items passed, 897 s
   PASS  drc          3 of 3 items passed, 1058 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bahia_cfar-lp: 29 passed; not applicable: lock, frozen, levels, faults, record
   figures: power_mw=72.946 setup_slack_ns=0.4873 hold_slack_ns=0.0801 clock_skew_ns=0.2909
            clock_latency_ns=2.071 clock_slew_ps=124.18 port_skew_ns=0.174 ir_drop_pct=0.176
            utilisation_pct=54.69

The lock check reads N/A here because the second checkout has no lock
folder beside it; ``signoff lock`` in the main checkout, whose locked
files are the same, ends in LOCK PASS. The figures went to
runs/signoff.csv (rows of bahia_cfar-lp).

The own checks of ``make signoff-lp`` all passed: scan flush of the 8
chains (SCAN FLUSH PASSED), the four-state reset check on the
derivative's RTL (RESET XCHECK PASSED), the floorplan check
(utilization 54.7%, 512 spare groups, 3.99% of the cell area), the path
report (reserves 2.654 and 3.856 ns, at least 0.6), the clock report
above and the pin check (clock pins 9.3 fF at most, data and reset
inputs 5.3 fF at most, 401 pins equal to A's LEF; PIN CHECK PASS).
``make signoff-lp`` ended with exit status 0.

Power
=====

scripts/power_groups.tcl on ``signoff run --only power`` of the final
database (``make power-groups-lp``), workload run, typical corner; the
groups add up to sign-off's 72.946 mW:

.. code-block:: text

   group                       A (release 1.0)         lp-1               lp-3
                               cells    mW          cells     mW       cells     mW
   clock cells, all levels     6,300   50.78        3,681   17.08      3,875   17.86
   clock gates                   446    1.05          782    2.00        913    2.24
   registers                  16,569   34.96       16,597   34.86     16,597   35.05
   SRAMs                           9    6.79            9    6.79          9    6.79
   hold buffers                3,578    1.07          983    0.78        686    0.50
   data logic                      \-  10.76            \-  10.21     87,630   10.50
   total                               105.43               71.71              72.95

By level, lp-3's clock cells: levels 1 to 4 (root and trunk) 0.57 mW,
5 to 7 (distribution) 5.46 mW, 8 (buffers behind the gates and free
groups) 3.27 mW, 9 (leaves) 8.56 mW.

Slack by mode and corner
========================

From the sign-off run's figures (ns):

.. code-block:: text

   check    func slow   func typ   func fast   shift slow   shift typ   shift fast   capture (as shift)
   setup     +0.487      +2.146      +2.788     +22.178      +25.154     +26.831      same
   hold      +0.214      +0.127      +0.080      +0.214       +0.127      +0.080      same

Recovery +1.112 ns (final flow report).

Targets
=======

.. code-block:: text

   target                                       lp-3                      met
   power at most 84 mW                          72.9 mW                   yes
   setup at least +0.40 ns (slow)               +0.487 ns                 yes
   hold, removal, output hold at least +0.030   hold +0.080 ns (fast)     yes
   clk_core skew at most 0.40 ns (slow)         0.305 ns (report),        yes
                                                0.291 (sign-off)
   clk_core mean insertion at most 2.2 ns       2.174 ns                  yes
   hold buffers under 1,000 (tree and ECO)      684 hold buffers and 2    yes
                                                delay cells in the final netlist
   fanout at most 8 at every clock driver       8 (sign-off)              yes
   root buffer sg13g2_buf_8 within 10 um        as lp-1 (same floorplan   yes
                                                rules)
   input pins: one cell within 20 um, data      14.32 um at placement     yes
   and reset at most 10 fF, clocks 20 fF        (lp-2); 5.3 and 9.3 fF
   A's pins                                     401 pins equal            yes

Open
====

- Release 1.1 has not been made: lp-3 ran in a second checkout from
  lp-2's placed database, with the repair stage added between sign-off
  runs. ``make release-1.1`` builds the derivative from synthesis on a
  clean clone beside A's and B's databases; it has not run.
- The repair stage's clock slew bound (0.20 ns at the slow corner) is
  set from lp-3's pins against sign-off's 150 ps typical bound; the
  flow does not time the typical corner itself.
- lp-3's final flow report read +0.071 ns of hold where sign-off reads
  +0.080 ns; the ECO rounds' own reports read +0.080 ns each.


