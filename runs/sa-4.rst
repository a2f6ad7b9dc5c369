.. ==============================================================
.. sa-4.rst  Compact derivative ECO again with the new ECO script
.. ==============================================================

=====================================================================
sa-4: compact derivative, ECO rounds again and sign-off
=====================================================================

sa-4 runs the compact derivative's three ECO rounds and last repairs
again on sa-3's antenna-stage database (runs/sa-3.rst), because the
ECO script that it shares with the low-power derivative changed
(lp/eco.tcl, runs/lp-5.rst): the cells that the load repair adds or
resizes are legalized, and the incremental global route is closed and
opened again, before the setup repair. It ran in the working copy with
``make sa-final sa-gds sa-views sa-picture`` and ``make signoff-sa
CORES=6`` at the pinned thread counts, beside the low-power derivative's
and the speed grade's flows. Synthesis to the antenna stage are sa-3's
databases.

The rounds came out close to sa-3's. The first resized the same 394
cells and routed the same 471 nets again, the second 46 cells (sa-3:
49), and setup ended at the same +0.512 ns.

.. table:: ECO rounds of sa-4 and sa-3

   ========================  ======================  ======================
   Round                     sa-4                    sa-3
   ========================  ======================  ======================
   1                         394 resized, 471 nets   394 resized, 471 nets
   2                         46 resized, 32 nets     49 resized, 28 nets
   3                         0 resized, 8 nets       0 resized, 6 nets
   Last repairs              4 leaves stronger       4 leaves stronger
   Final setup and hold      +0.512 and +0.080 ns    +0.512 and +0.080 ns
   ========================  ======================  ======================

Sign-off
========

``make signoff-sa CORES=6`` ends in SIGNOFF OPEN with 29 checks passed
and the size check open, as for A, and exits with status 0 for its own
checks, which pass: scan flush of 8 chains, reset check, floorplan
check (66.8%, 310 spare groups, 2.54%), path report, clock report and
pin check.

.. code-block:: text

   SIGNOFF OPEN bahia_cfar-sa (not signed off): 29 passed; open: size;
   not applicable: frozen, levels, faults, record
   PASS masker write data         2.705  lane[1].u_lane.bank[1].u_sram.pin_write_data[15]_reg/D
   PASS masker FIFO input         3.698  lane[1].u_lane.masker_word[6]_reg/D
   clk_core  slow     16136      2.071      2.238      2.154      0.167      170      0.048

.. table:: Sign-off figures of sa-4 and sa-3

   ====================================  ==================  ==================
   Figure                                sa-4                sa-3
   ====================================  ==================  ==================
   clk_core setup, slow corner           +0.512 ns           +0.512 ns
   Hold, fast corner                     +0.080 ns           +0.080 ns
   Power, workload run (goal 73 mW)      68.6 mW             68.6 mW
   Cell area (goal 1,914,210 um2)        1,795,055 um2       1,795,002 um2
   Register skew, slow (sign-off)        0.159 ns            0.159 ns
   Port skew                             0.069 ns            0.069 ns
   Static IR drop                        0.196%              0.196%
   Shot latency, worst                   770 cycles          770 cycles
   ====================================  ==================  ==================

Not run: the kit's extra DRC rules, DRC and LVS inside the SRAMs,
glitch power. sa-4 is a working-copy run, so no release stands on it.
