.. ==============================================================
.. lp-1.rst  First layout of the low-power derivative bahia_cfar-lp
.. ==============================================================

==============================================================
lp-1: first layout and sign-off run of bahia_cfar-lp
==============================================================

lp-1 is the first run of the derivative's flow (lp/lp.mk), from B's
patched tree to GDS and views, and ``make signoff-lp CORES=12`` on it.
It ran in the working copy, stage by stage, with the fixes described
below between stages, at 6 threads (12 for routing and the ECO). Its
flow inputs are those of commit 928e259. It is not the clean-clone
release run of release 1.1, which has not been made, and its sign-off
run ended in SIGNOFF FAIL (section "Sign-off" below). The fixes that
lp-1's misses call for follow in the next commit and have run only to
placement (section "After lp-1").

Where release 1.0's power goes
==============================

A's final database was rebuilt from synthesis on this machine
(``make final`` at commit c1be8ff, A's stage inputs equal to release
1.0's by ``make release-inputs``). Its SHA-256 is release-1.0's,
0eb14972...dd898. Sign-off's power check alone then ran on it
(``make power-groups-a``: ``signoff run --only power``, workload run,
typical corner) and gave release-1.0's 105.43 mW. scripts/power_groups.tcl
adds each instance of the check's table (power/instances.tsv) to one
group. Clock cells are the buffers and inverters of the clock network,
by their level below the clock pin, a clock gate counting as one level.
Registers are the flip-flops and latches, whose internal power is mostly
their clock pins' own. The groups add up to sign-off's figures to 0.01
mW: total 105.426, clock network (cells and gates) 51.843, registers
34.962, SRAMs 6.789 mW.

.. code-block:: text

   group                           cells  power (mW)
   clock cells, levels 1 to 8         61        1.65
   clock cells, levels 9 to 15       342        6.56
   clock cells, level 16             209        3.72
   clock cells, level 17             421        5.13
   clock cells, level 18             328        2.60
   clock cells, level 19             254        2.40
   clock cells, level 20             260        3.15
   clock cells, level 21             285        3.45
   clock cells, level 22             829        6.30
   clock cells, level 23           1,372        3.49
   clock cells, level 24             917        3.58
   clock cells, level 25             733        7.61
   clock cells, levels 26 and 27     289        1.14
   clock gates                       446        1.05
   registers                      16,569       34.96
   SRAMs                               9        6.79
   hold buffers                    3,578        1.07
   data logic                     86,975       10.76
   total                                      105.43

The clock cells are 6,300 instances for 16,586 clock sinks (16,310 on
clk_core, 276 on clk_cap), and they take 50.8 mW, nearly half the block.
A buffer at the leaves carries the switching power of its registers'
clock pins and wires, so the deep levels weigh most. Levels 1 to 20,
which cross the die and pad the shallow branches of the 446 gated
subtrees to the deepest one, still take 25.2 mW, and levels 21 to 27
take 25.6 mW. The hold buffers are many (3,578) but switch with the data
and take 1.1 mW.

Clock tree trials
=================

The tree script (lp/cts.tcl) was first tried on A's own placed database
(3_3_dpl, rebuilt here), with the tree alone (``LP_CLOCK_ONLY``), and
judged by the clock report at the placement estimate and by the power of
the clock group from ``report_power`` at the typical corner with the
tool's default activity. That power is only for comparing trees: A's own
tree stage gives 77.8 mW there, against 51.8 mW for A's clock network in
the workload run.

.. code-block:: text

   trial  change                                      gates and  cells on      slow mean /  fast skew  clock group
                                                      clones     clock nets    skew (ns)    (ns)       (mW)
   A      release 1.0 tree stage                         446        5,519           \-         \-       77.8
   t1     regions by unit name, rest to the west hub      516          \-        2.973 / 2.511  1.094       \-
   t2     gate clones of 32 sinks within 120 um,        3,646       17,487      2.849 / 0.637  0.337      69.5
          four leaves under each
   t3     clones within 300 um                          1,222        7,204      2.834 / 0.712  0.354      36.9
   t4     clones of 64 sinks, leaves by eight           1,204        4,206      2.755 / 0.784  0.331      29.8
   t5     one branch point, 1,000 um trunk legs         1,204        4,195      2.709 / 0.878  0.392      29.6
   t8     one buffer behind each gate, clones             835        4,567      2.718 / 0.585  0.336      28.5
          within 400 um
   t9     free buffer sg13g2_buf_1, gate buffer           835        4,567      2.686 / 0.512  0.310      30.9
          sg13g2_buf_8
   t10    gate buffers sized for balance, upper clock     835        4,567      2.000 / 0.417  0.185      31.0
          nets estimated on Metal4 and Metal5
   t12    free buffers sized too                          835        4,567      2.002 / 0.438  0.193      31.4
   t13    clones within 200 um                          2,039        8,271      2.089 / 0.485  0.208      50.6
   t14    clones within 600 um                            578        3,785      1.982 / 0.528  0.222      27.9

t1 left the top-level cells of no unit on the west hub's tree, so the
ingress crossing stages, placed across the die, arrived at 4.7 ns. Every
later trial assigns those by location. In t5 the registers behind a gate
arrived later the more leaves the gate drove: 0.377 ns from the gate's
clock pin with one leaf and 0.825 ns with eight, since sg13g2_slgcp_1 is
the only gate and it is weak. From t8 on, each gate drives one buffer
alone, and the spread from the gate's clock pin fell to 0.435 to
0.620 ns (t9). Up to t9 the clock nets above the leaves were estimated
at the platform's clock wire (2.5 ohm/um), from t10 at Metal4 and
Metal5 (0.6 ohm/um), where the global route puts them. Sizing the
buffer behind each gate over six rounds then brought the slow-corner
mean to 2.0 ns and the skew to about 0.42 ns at the placement estimate.
t12's settings, with clones within 400 um, were kept: smaller groups
(t13) cost clock power and larger ones (t14) skew.

Stages
======

The stages below are lp-1's, with release 1.0's A beside them
(runs/release-1.0.rst, runs/route-6.rst). Slacks are the flow's own
reports at the slow (setup) and fast (hold) corner.

.. code-block:: text

   stage / figure                          A (release 1.0)       lp-1
   synthesis: logic cells, flip-flops      72,740 / 16,073       72,913 / 16,085 (B's tree, reset stages kept)
   core (um)                               3,084.48 x 1,542.24   3,111.36 x 1,542.24
   utilization at floorplan, before spares      \-               50.1%
   spare groups, share of cell area         496, 3.45%           512, 3.98% (final)
   input buffers at their pins                   \-               215 sg13g2_buf_4
   tree stage: gates and clones               446                 782 (445 gates, 337 clones, 46 nested merged)
   tree stage: clock cells added                \-              4,018
   tree stage hold buffers                  2,112                 490
   tree stage setup / hold               +0.463 / +0.018       +0.574 / +0.044
   global route overflow                       0                   0
   global route setup / hold             +0.210 / -0.041       +0.499 / +0.046 (20 hold buffers)
   detailed route markers                      0                   0
   antenna nets after route, rounds       20 -> 0, 1           25 -> 0, 1
   ECO hold buffers, delay cells           1,292, 5             466 + 10, 2 (two rounds)
   ECO cells resized, nets routed again      \-, 2,577           5 + 3, 961 + 16
   final flow report setup / hold         +0.421 / +0.061       +0.626 / +0.080
   recovery (final)                        +2.454                +1.159
   utilization routed, without row fill     60.0%                55.3%

Fixes between stages
====================

- Floorplan: the first core with margins of 6.72 um all round gave 44%
  utilization at the floorplan; with 6.72 um on the west edge only, the
  corridor lay 6.72 um off the die's centre (floorplan check) once the
  macros moved to A's places, and the grid left unconnected Metal1
  channels west of the west macros (PDN-0179). The core now comes within
  6.72 um of the west and east edges, A's 22.68 um stays north and
  south, and the macros stand at the core's ends.
- Input buffers: the resizer's hold repair in shift mode stopped on
  ``scan_in[7]`` (RSZ-3009), whose only load was the held input buffer.
  The net from each pin is held with its buffer, so that hold is
  repaired behind the buffer.
- Reset stages: placement had put the five regional stages beside the
  core synchronizer at x = 260 to 620 um. Each stage and its test bypass
  now stand at the centre of the reset pins it drives (the log lines
  below), which moved recovery at the tree stage from 2.05 to 1.29 ns.
- Tree stage setup: with no setup margin the tree stage read +0.268 ns,
  the worst on clock gate enables, which lose the half nanosecond
  between the gate level and the registers. Setup is repaired to a
  0.5 ns margin from the tree stage on (``LP_SETUP_MARGIN``).
- ECO: A's ECO script, run on the derivative, resized one cell against
  a locked neighbour, and legalization stopped (DPL-0033). The
  derivative's ECO (lp/eco.tcl) legalizes and routes resized cells like
  new ones. Run once with A's 20 ps setup margin, it left the final
  extraction at -0.372 ns on 14 endpoints, a clock gate enable and lane
  0 target registers behind ``crossing[1].east.u_step_gate.enable_reg``,
  which the ECO's own parasitics had shown at +0.103 ns. It now runs two
  rounds, each on the extraction of its input, with a 0.45 ns setup
  margin.

.. code-block:: text

   reset stage lane_reset[0].u_reset.stage_reg and _237474_ at (976, 1028) um, 159 reset pins
   reset stage lane_reset[1].u_reset.stage_reg and _236922_ at (1976, 1085) um, 167 reset pins
   reset stage lane_reset[2].u_reset.stage_reg and _249009_ at (976, 545) um, 159 reset pins
   reset stage lane_reset[3].u_reset.stage_reg and _243141_ at (1691, 752) um, 679 reset pins
   reset stage u_hub_reset.stage_reg and _254315_ at (1105, 790) um, 228 reset pins

Sign-off
========

``make signoff-lp CORES=12`` on lp-1's final database: the GDS, the
views in build/views_lp, the pictures, the sign-off run and the own
checks. The sign-off run took about 19 minutes on 12 cores.

.. code-block:: text

   SIGNOFF FAIL bahia_cfar-lp (not signed off): 27 passed; failed: electrical, rebuilt, goals;
   not applicable: frozen, levels, faults, record
   FAIL  electrical   19 of 28 items passed
   FAIL  goals        6 of 7 items passed
           fail clock_skew_ns: 0.52529 (at most 0.4)
   ERROR rebuilt      0 of 1 items passed
           error run: rebuilt.committed: there is no file views/lp/*.lef
   figures: power_mw=71.711 setup_slack_ns=0.6259 hold_slack_ns=0.080022 clock_latency_ns=2.03
            clock_skew_ns=0.525 port_skew_ns=0.277 clock_slew_ps=147.412

Everything else passed: bench (16 runs), gate-level simulation (24),
equivalence with the synthesized netlist and the RTL (the merged and
cloned clock gates among them), crossings, coverage, mutants, slack in
every mode and corner, clocks, routing, antennas, the grid and IR drop,
DRC (main and density decks) and LVS (11 of 11). The electrical misses
are on one cause (9 of the 28 items: slew in every mode at the slow
corner, capacitance in the test modes at every corner), all on the
test bypass nets:

- The two test bypass nets of the regional reset stages run from the
  core synchronizer at the west edge to all five stages across the die,
  unbuffered because test_mode is held by case analysis in the repair:
  466 fF routed (limit 300) and 2.93 ns slew (limit 2.51) at the slow
  corner.

Correction: this record first listed fanout 9 on two nets as a miss as
well. Sign-off's fanout items passed in every mode and corner (worst
``clk_core_west_hub_3665/X`` 8, at most 8): that net drives eight clock
loads and one antenna diode, which the fanout check does not count, and
the data buffer ``fanout40796`` five loads and four diodes.

Power is 71.7 mW against the goal of 84 mW, 32% below release 1.0. The
split, by the same script:

.. code-block:: text

   group                       A (release 1.0)         lp-1
                               cells    mW          cells     mW
   clock cells, all levels     6,300   50.78        3,681   17.08
   clock gates                   446    1.05          782    2.00
   registers                  16,569   34.96       16,597   34.86
   SRAMs                           9    6.79            9    6.79
   hold buffers                3,578    1.07          983    0.78
   data logic                 86,975   10.76       87,334   10.21
   total                               105.43               71.71

   lp-1 clock cells by level   1: 2 cells 0.05 mW   2: 2 0.07   3: 2 0.13   4: 8 0.20
                               5: 20 0.86   6: 139 3.04   7: 178 0.82   8: 983 3.76   9: 2,347 8.16

Levels 1 to 3 are the two roots, trunk repeaters and branch buffers,
4 to 6 the region trees, 7 the free registers' buffers (the gates count
as clock gates), 8 the buffers behind the gate-level cells and 9 the
leaves. The clock network falls from 51.8 to 19.1 mW; registers, SRAMs
and logic stay where they were.

The own checks: scan flush of the 8 chains passes at 40 ns, the reset
check passes on B's RTL, the floorplan check passes (utilization 55.3%
routed, corridor 1,420.9 um wide and 0.06 um off centre, 512 spare
groups, 3.98%), and the path report gives the masker reserves 3.599 and
3.859 ns. The pin check fails:

.. code-block:: text

   FAIL data and reset inputs: 137 of 217 over 10 fF, worst cap_in_side[3] 21.5 fF
   FAIL pin VDD: rectangles differ (TopMetal1 ...)
   FAIL pin VSS: rectangles differ (TopMetal1 ...)

The clock pins present 9.3 fF (clk_core) and 9.1 fF (clk_cap), and every
``s_axis``, reset and test input at most 10 fF. Each ``cap_in`` pin still
drives the sg13g2_buf_8 that placement's long-wire repair had put on it,
which the pass-through fence pushed 45 to 67 um from the pin. The
north-south supply straps keep A's offset from the core's west edge, so
they end 13.44 um west of A's supply pins.

The clock report on the final database (extracted, slow and fast RC):

.. code-block:: text

   clock     corner   sinks   min (ns)   max (ns)  mean (ns)  skew (ns)    ports spread (ns)
   clk_core  slow     16338      1.841      2.392      2.131      0.552      170      0.149
   clk_core  fast     16338      0.727      0.934      0.836      0.207      170      0.048
   clk_cap   slow       276      1.503      1.714      1.663      0.210      274      0.159
   clk_cap   fast       276      0.573      0.657      0.633      0.084      274      0.060

   group                               sinks slow min     mean      max      buffers    gates
   clk_core hub gated                   1271    2.044    2.195    2.392          8-8      1-1
   clk_core hub free                     163    1.920    2.112    2.264          9-9      0-0
   clk_core lane 0 gated                3440    1.938    2.150    2.289          8-8      1-1
   clk_core lane 1 free                  198    1.849    2.019    2.093          9-9      0-0
   clk_core lane 2 gated                3406    1.894    2.087    2.282          8-8      1-1
   clk_core spare flops free             512    1.905    2.088    2.241          9-9      0-0

Every clk_core sink is nine cells below the pin, a gate counting as
one. The mean insertion is 2.131 ns at the slow corner (target 2.2,
release 1.0 3.26), and the skew 0.552 ns (target 0.40, release 1.0
0.727; sign-off's figure 0.525). The free groups arrive about 80 ps
before the gated ones, because a free buffer and its gate buffer are
faster than a gate and its buffer. The sizing that balanced the groups
used Metal4 and Metal5 wire estimates, and the routed wires moved the
groups by up to 0.13 ns from the estimate (tree stage: 1.758 to
2.175 ns). The latest sinks are the ingress crossing stage behind
``crossing[1].east.u_step_gate`` (2.324 to 2.392 ns).

Targets
=======

The derivative's targets against lp-1:

.. code-block:: text

   target                                       lp-1                     met
   power at most 84 mW                          71.7 mW                  yes
   setup at least +0.40 ns (slow)               +0.626 ns                yes
   hold, removal, output hold at least +0.030   hold +0.080 ns (fast)    yes
   clk_core skew at most 0.40 ns (slow)         0.552 ns (report),       no
                                                0.525 (sign-off)
   clk_core mean insertion at most 2.2 ns       2.131 ns                 yes
   hold buffers under 1,000 (tree and ECO)      983 hold and delay cells yes
                                                in the final netlist
   fanout at most 8 at every clock driver       8 (sign-off); one net    yes
                                                also has an antenna diode
   root buffer sg13g2_buf_8 within 10 um        5.9 um from each pin     yes
   input pins: one cell within 20 um, data      cap_in: 45 to 67 um,     no
   and reset at most 10 fF, clocks 20 fF        21.5 fF; others and
                                                clocks met
   A's pins                                     supply straps 13.44 um   no
                                                off A's
   IR drop, DRC, LVS, spares, scan, port skew   pass                     yes

After lp-1
==========

The next commit changes the derivative's scripts for each miss, and the
changes have run to placement only (build/lp2):

- lp/pdn.tcl places the straps at A's offsets from the die, with the
  core 6.72 um from the west and east edges and 18.90 um from the north
  and south ones (A: 22.68), so that a cell beside a north pin stands
  within 20 um of it. In build/lp2 the first VSS strap pin lies at
  x = 32.66 um, as A's.
- The pin loop of lp/repair.tcl makes each input's buffer sg13g2_buf_1,
  the one buffer narrow enough (1.92 um) for a row under the
  pass-through pins, 2.19 um apart, puts it in the fence beside the
  pin, and fixes it on the free sites nearest the pin. In build/lp2 the
  largest gap from a pin to its cell is 21.88 um (``cap_in_data[104]``),
  one row down, because a spare group stands in the top row under the
  pass-through pins; with sg13g2_buf_4 and legalization alone it was
  25.66 um. Not met yet: a north and south margin of 15.12 um would
  leave two rows within 20 um of the pins.
- The second electrical repair of placement, with case analysis lifted,
  also buffers wires over 1,000 um, which covers the test bypass nets.
- The tree keeps seven loads on every driver above the leaves, so that a
  diode leaves it at eight, and a gate-level cell serves 56 sinks. On
  build/lp2's placement the tree alone built with 341 clones and 4,050
  clock cells, every clock net within its limit by the script's own
  check; it has not been routed.

The skew needs more than the sizing at the tree stage: the routed
arrivals of the gate-level groups differ from the estimate by up to
0.13 ns, so a sizing round on the extracted arrivals in the ECO, and a
free buffer whose delay matches the gate's, are the next steps.

