.. ==============================================================
.. lp-5.rst  Low-power derivative laid out with the corrections
.. ==============================================================

========================================================================
lp-5: low-power derivative from its ECO rounds to sign-off
========================================================================

lp-5 continues lp-4 (runs/lp-4.rst) on the same databases up to the
antenna stage, on B's patched tree of commit e620a41 with both masking
corrections. It ran in the working copy with ``make lp-final lp-gds
lp-views lp-picture`` and ``make signoff-lp CORES=6`` at the pinned
thread counts, beside the compact derivative's and the speed grade's
flows.

Cause and fix
=============

lp-4's second ECO round stopped in the setup repair:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'fanout40457/X' and net 'net40448' at grid (1004400, 939600): found
   route to 1 pins, expected 5

The load repair just before it had buffered the net inside the same
incremental global route, with the new buffer not yet legalized, and
the setup repair builds its wire trees from those routes. lp/eco.tcl
now legalizes the cells that the load repair added or resized and
closes and reopens the incremental global route before the setup
repair, so that every changed net has a complete route. The resized
cells are released from the locked set by one procedure, used again
before the final legalization. With the script changed, all three ECO
rounds ran again from the antenna stage. The compact derivative runs the
same script, so its ECO stages ran again too (runs/sa-4.rst).

.. code-block:: text

   5_4_eco1  eco: 459 cells resized, 401 nets routed again, 0 markers
   5_4_eco2  eco: 83 cells resized, 17 nets routed again, 0 markers
   final  |  0 |  1 |  0 |  0 |  0 | +0.0% |  0.457 | ... | _260976_/GATE

Stages
======

The stage figures below are from the flow's own reports.

.. table:: Stage figures of lp-5

   ========================  ==========================================
   Stage                     lp-5
   ========================  ==========================================
   Synthesis                 72,736 logic cells, 16,085 flops
   Tree                      setup +0.671 ns, hold +0.037 ns
   Global route              0 overflow, setup +0.469 ns
   Route                     0 markers
   ECO rounds 1, 2, 3        setup +0.748, +0.457, +0.466 ns
   Final                     setup +0.466 ns, hold +0.080 ns
   ========================  ==========================================

Sign-off
========

``make signoff-lp CORES=6`` ends in SIGNOFF OPEN with 29 checks passed
and the size check open, as for A. Its own checks pass: scan flush of
8 chains, reset check, floorplan check (54.6%, 512 spare groups, 4.00%),
path report, clock report and pin check (401 pins equal to A's LEF,
inputs at most 5.5 fF, clock pins at most 9.3 fF).

.. code-block:: text

   SIGNOFF OPEN bahia_cfar-lp (not signed off): 29 passed; open: size;
   not applicable: frozen, levels, faults, record
   PASS masker write data         2.142  lane[1].u_lane.masker_write_data[15]_reg/D
   PASS masker FIFO input         3.726  lane[3].u_lane.masker_word[28]_reg/D
   clk_core  slow     16338      2.082      2.295      2.185      0.213      170      0.069

The figures of release 1.1 (runs/release-1.1.rst), before the
corrections, are given beside lp-5's for comparison.

.. table:: Sign-off figures of lp-5 and release 1.1

   ====================================  ==================  ==================
   Figure                                lp-5                release 1.1
   ====================================  ==================  ==================
   clk_core setup, slow corner           +0.466 ns           +0.487 ns
   Hold, fast corner                     +0.080 ns           +0.080 ns
   Register skew, slow (sign-off)        0.203 ns            0.291 ns
   Skew and mean insertion, report       0.213 and 2.185 ns  0.305 and 2.174 ns
   Port skew, sign-off                   0.090 ns            0.174 ns
   Power, workload run                   72.7 mW             72.9 mW
   Static IR drop                        0.177%              0.176%
   Cell area                             1,910,048 um2       1,914,212 um2
   Shot latency, worst                   770 cycles          \-
   ====================================  ==================  ==================

Not run: the kit's extra DRC rules, DRC and LVS inside the SRAMs,
glitch power. lp-5 is a working-copy run, so no release stands on it.
The exit status of ``make signoff-lp`` was not kept, because the queue
that started it was stopped during the run. Every part of it printed
its verdict, as above.
