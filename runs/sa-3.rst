.. ==============================================================
.. sa-3.rst  Compact derivative laid out again with the corrections
.. ==============================================================

==========================================================================
sa-3: compact derivative from synthesis to sign-off with the corrections
==========================================================================

sa-3 is the compact derivative's flow, unchanged since release 1.3, on
B's patched tree of commit e620a41, which carries both masking
corrections: the kept targets' group anchor and the write of 1 where a
mask difference is 0 or less (interface specification, sections 6.3
and 9.1). It ran in the working copy with ``make sa-final sa-gds``,
``make sa-views sa-picture`` and ``make signoff-sa CORES=6``, at the
pinned thread counts, beside A's, the speed grade's and the low-power
derivative's flows.

The first ``sa-gds`` rebuilt stages 1 to 3 once more, because its
sub-make saw B's source stamp newer than the synthesis: the bench cases
had been regenerated after the synthesis had started, from an RTL that
was already final. It wrote synthesis, floorplan and global placement
again and was stopped there; the global placement it wrote has the
first one's size (53,092,944 bytes), which is not a byte comparison.
The first run's databases from repair to the final stage were kept,
and the dates of all stage files put back in stage order, so no stage
ran a third time. Equivalence of the final netlist with the RTL is
judged by sign-off.

Stages
======

The stage figures below are from the flow's own reports.

.. table:: Stage figures of sa-3 and sa-2

   ========================  ==============================  ==============================
   Stage                     sa-3                            sa-2
   ========================  ==============================  ==============================
   Synthesis                 72,736 cells, 16,085 flops      \-
   Floorplan                 310 spare groups, 2.67%, 64.5%  310 groups, 64.6%
   Tie sharing               10,635 of 16,428 removed        10,692 of 16,428 removed
   Tree, setup and hold      +0.528 and +0.043 ns            \-
   Global route              0 overflow                      0 overflow
   Route                     0 markers                       0 markers
   Final, setup and hold     +0.512 and +0.080 ns            +0.679 and +0.080 ns
   ========================  ==============================  ==============================

Sign-off
========

``make signoff-sa CORES=6`` ends in SIGNOFF OPEN with 29 checks passed
and the size check open, as for A, and the own checks pass: scan flush
of 8 chains, reset check, floorplan check, path report, clock report
and pin check (401 pins, sides and order equal to A's).

.. code-block:: text

   SIGNOFF OPEN bahia_cfar-sa (not signed off): 29 passed; open: size;
   not applicable: frozen, levels, faults, record
   PASS masker write data         2.705  lane[1].u_lane.bank[1].u_sram.pin_write_data[15]_reg/D
   PASS masker FIFO input         3.708  lane[1].u_lane.masker_word[6]_reg/D
   clk_core  slow     16136      2.070      2.238      2.153      0.167      170      0.069

.. table:: Sign-off figures of sa-3 and release 1.3

   ====================================  ==================  ==================
   Figure                                sa-3                release 1.3
   ====================================  ==================  ==================
   clk_core setup, slow corner           +0.512 ns           +0.679 ns
   Hold, fast corner                     +0.080 ns           +0.080 ns
   Power, workload run (goal 73 mW)      68.6 mW             68.5 mW
   Cell area (goal 1,914,210 um2)        1,795,002 um2       1,796,296 um2
   Skew and mean insertion, slow         0.159 and 2.153 ns  0.250 and 2.153 ns
   Port skew                             0.069 ns            0.121 ns
   Static IR drop                        0.196%              0.141%
   Shot latency, worst                   770 cycles          \-
   ====================================  ==================  ==================

The write data reserve fell from 3.298 to 2.705 ns with the zero
clamp's NOR on the path, still above 0.6 ns. Not run: the kit's extra
DRC rules, DRC and LVS inside the SRAMs, glitch power. sa-3 is a
working-copy run, so no release stands on it.
