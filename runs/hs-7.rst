.. ==============================================================
.. hs-7.rst  Speed grade signed off to the size check
.. ==============================================================

======================================================================
hs-7: speed grade with setup repaired on the third round's extraction
======================================================================

hs-7 runs the speed grade's last repairs (hs/fix.tcl) and the stages
after them again on hs-6's third ECO round (runs/hs-6.rst), with the
setup repair by sizing on that round's extraction. It ran in the working
copy with ``make hs-final hs-gds hs-views hs-picture`` and ``make
signoff-hs CORES=6`` at the pinned thread counts, beside the compact
derivative's sign-off and the C stepping's ECO.

The repair found the seven gate enables of hs-6 and made three cells on
their path stronger:

.. code-block:: text

   [INFO RSZ-0100] Repair move sequence: SizeUpMove
   [INFO RSZ-0094] Found 7 endpoints with setup violations.
      0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -0.559 | -10.1 | -3.4 | 7 | _260152_/GATE
     10* |  0 |  3 |  0 |  0 |  0 | +0.0% |  0.275 |  -8.6 |  0.0 | 7 | _260152_/GATE
   fix: 3 cells resized for setup
   fix: 41 nets routed again

The final extraction reads +0.196 ns, 0.08 ns below the repair's own
figure, which is inside the 0.25 ns margin that the rounds keep for
that difference.

Sign-off
========

``make signoff-hs CORES=6`` ends in SIGNOFF OPEN with 29 checks passed
and the size check open, as for A. The goals check passes, the clock
skew goal among them, and the own checks pass: scan flush of 8 chains,
reset check, floorplan check (55.3%, 3.92% spares), path report, clock
report and pin check.

.. code-block:: text

   SIGNOFF OPEN bahia_cfar-hs (not signed off): 29 passed; open: size;
   not applicable: frozen, levels, faults, record
   PASS masker write data         2.106  lane[3].u_lane.masker_write_data[5]_reg/D
   PASS masker FIFO input         2.548  lane[3].u_lane.u_masker_fifo.word[0].u_gate.u_cell_clone_381/GATE
   clk_core  slow     16894      2.119      2.398      2.250      0.279      170      0.112

.. table:: Sign-off figures of hs-7 and hs-5

   ====================================  ==================  ==================
   Figure                                hs-7                hs-5
   ====================================  ==================  ==================
   clk_core setup, slow, 7.143 ns        +0.196 ns           +0.361 ns
   Hold, fast corner                     +0.081 ns           +0.070 ns
   Register skew, slow (goal 0.40 ns)    0.266 ns            0.414 ns, failed
   Mean insertion, slow                  2.143 ns            2.143 ns
   Port skew                             0.125 ns            0.289 ns
   Power, workload run (goal 100 mW)     85.6 mW             85.6 mW
   Static IR drop                        0.181%              0.181%
   Shot latency, worst                   770 cycles          770 cycles
   ====================================  ==================  ==================

Setup keeps +0.046 ns above the 0.15 ns that the speed grade's limits
ask for. Not run: the kit's extra DRC rules, DRC and LVS inside the
SRAMs, glitch power. hs-7 is a working-copy run, so no release stands
on it.
