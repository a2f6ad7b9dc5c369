.. ==============================================================
.. hs-5.rst  Speed grade laid out again with the corrections
.. ==============================================================

======================================================================
hs-5: speed grade from synthesis to sign-off with the corrections
======================================================================

hs-5 is the speed grade's flow, unchanged since release 1.2, on its
patched tree of commit e620a41. B's patch there writes 1 where a mask
difference is 0 or less. Patch 04 gives the kept targets the strong
count's group anchor in its per-bank form, and patch 05 keeps its
change with new context. It ran in the working copy with ``make
hs-final hs-gds``, ``make hs-views hs-picture`` and ``make signoff-hs
CORES=6``, at the pinned thread counts. While A's and the compact
derivative's flows finished their routing, its detailed route was held
stopped for 101 minutes (SIGSTOP, then SIGCONT) and then resumed, which changes only its time.

Stages
======

The stage figures below are from the flow's own reports, at 7.143 ns.

.. table:: Stage figures of hs-5

   ========================  ==========================================
   Stage                     hs-5
   ========================  ==========================================
   Synthesis                 72,534 cells, 16,658 flops
   Tree                      setup +0.328 ns, hold +0.042 ns
   Global route              0 overflow, setup +0.353 ns
   Route                     0 markers
   Final                     setup +0.361 ns, hold +0.040 ns, recovery +0.517 ns
   ========================  ==========================================

Sign-off
========

``make signoff-hs CORES=6`` ends in SIGNOFF FAIL: 28 checks passed,
the size check is open as for A, and the goals check fails on the
clock skew goal. The own checks pass: scan flush of 8 chains, reset
check, floorplan check (512 spare groups, 3.92%), path report, clock
report and pin check.

.. code-block:: text

   SIGNOFF FAIL bahia_cfar-hs (not signed off): 28 passed; failed: goals; open: size
   fail clock_skew_ns 0.41365 (at most 0.4)
   PASS masker write data         2.106  lane[3].u_lane.masker_write_data[5]_reg/D
   PASS masker FIFO input         2.549  lane[2].u_lane.masker_word[21]_reg/D
   clk_core  slow     16894      2.119      2.554      2.251      0.434      170      0.303

.. table:: Sign-off figures of hs-5 and release 1.2

   ====================================  ==================  ==================
   Figure                                hs-5                release 1.2
   ====================================  ==================  ==================
   clk_core setup, slow, 7.143 ns        +0.361 ns           +0.274 ns
   Hold, fast corner                     +0.070 ns           +0.077 ns
   Register skew, slow (goal 0.40 ns)    0.414 ns, failed    0.150 ns
   Mean insertion, slow                  2.143 ns            2.176 ns
   Port skew                             0.289 ns            0.082 ns
   Power, workload run (goal 100 mW)     85.6 mW             85.0 mW
   Static IR drop                        0.181%              0.181%
   Shot latency, worst                   770 cycles          \-
   ====================================  ==================  ==================

The skew comes from the hub. Its gated registers, port registers among
them, reach up to 2.554 ns at the slow corner against a mean of 2.251
ns. Every lane's registers lie between 2.148 and 2.331 ns and the spare
flops from 2.119 ns. So one gated subtree of the hub came out late, and
the balance step of the tree stage did not pull it in. The speed grade
is not signed off. The next run has to find that gate and balance the
buffer behind it. Not run: the kit's extra DRC rules, DRC and LVS
inside the SRAMs, glitch power.
