.. ==============================================================
.. route-7.rst  A laid out again with the masking corrections
.. ==============================================================

==================================================================
route-7: A from synthesis to sign-off with the masking corrections
==================================================================

route-7 is A's flow, unchanged since route-6, on the RTL of commit
e620a41. That commit gives the kept targets the strong count's group
anchor (interface specification, section 6.3), so the lane's keep
condition compares slot 1's bin with the group's first bin instead of
taking the distance to slot 1. It ran in the working copy, not on a
clean clone, with the pinned thread counts (6, routing 12), beside the
derivatives' flows, so its stage times are not those of an idle
machine. ``make final gds``, ``make views picture-layout``, then
``make signoff CORES=6``.

Stages
======

Synthesis gives 72,684 logic cells and 16,073 flip-flops, 56 cells
fewer than route-6, and the floorplan stage sizes the same core, so the
frozen outline holds (3,124.80 x 1,587.60 um). The stage figures below
are from the flow's own reports.

.. table:: Stage figures of route-7 and route-6

   =====================  ============================  ============================
   Stage                  route-7                       route-6
   =====================  ============================  ============================
   Synthesis              72,684 cells, 1,311,713 um2   72,740 cells, 1,313,101 um2
   Tree, setup and hold   +0.446 and +0.027 ns          \-
   Global route           0 overflow, +0.481 ns         0 overflow
   Route                  0 markers, 16 antenna nets    0 markers
   ECO, 1 antenna round   +0.587 and +0.080 ns          \-
   =====================  ============================  ============================

Sign-off
========

``make signoff CORES=6`` ends in SIGNOFF OPEN with 29 checks passed and
the size check open (72,684 cells against at most 49,500, listed in
signoff/pending). The own checks pass: the scan flush on all 8 chains
at 40 ns, the four-state reset check, the floorplan check, the path
report, the clock report and the views' failing cases.

.. code-block:: text

   SIGNOFF OPEN bahia_cfar (not signed off): 29 passed; open: size;
   not applicable: frozen, levels, faults, record
   PASS masker write data         3.354  lane[1].u_lane.bank[1].u_sram.pin_write_data[10]_reg/D
   PASS masker FIFO input         3.437  lane[3].u_lane.masker_word[28]_reg/D
   clk_core  slow     16310      3.046      3.642      3.381      0.596      170      0.233
   SCAN FLUSH PASSED: 8 chains, 40 ns shift clock

.. table:: Sign-off figures of route-7 and release 1.0

   ==================================  ====================  ====================
   Figure                              route-7               release 1.0
   ==================================  ====================  ====================
   clk_core setup, slow corner         +0.587 ns             +0.421 ns
   Hold, fast corner                   +0.074 ns             +0.061 ns
   clk_core skew, slow (sign-off)      0.568 ns              0.727 ns
   Power, workload run, typical        105.5 mW              105.4 mW
   Static IR drop                      0.164%                0.127%
   Coverage, lines and branches        99.38% and 97.75%     98.75% and 96.78%
   Mutants caught                      90% and 95%           90% and 95%
   Shot latency, worst and workload    770 and 470 cycles    470 (workload only)
   DRC, LVS                            clean, 11 of 11       clean, 11 of 11
   ==================================  ====================  ====================

The worst latency comes from the masking run's four worst-case shots
(both re-runs of every lane find all 79 CUTs). The source offers them
one per 1,024 cycles, and the ingress takes them about every 1,135
cycles, since the 996 words of each shot hold the egress busy.

Not run or left out: the kit's extra DRC rules, DRC and LVS inside the
SRAMs, and glitch power, as in release 1.0. The skew target of 0.40 ns
is not met. route-7 is a working-copy run, so no release stands on it.
