.. ==============================================================
.. sa-7.rst  Compact derivative's last repairs at a 0.50 ns margin
.. ==============================================================

=====================================================================
sa-7: compact derivative's last repairs with a 0.50 ns setup margin
=====================================================================

sa-7 runs the compact derivative's last repairs (lp/fix.tcl) and the
stages after them again on sa-5's third ECO round, with the setup margin
of the repair raised from 0.25 to 0.50 ns (lp/fix.mk). It ran in the
working copy with ``make sa-final sa-gds sa-views sa-picture`` and
``make signoff-sa CORES=6`` at the pinned thread counts, beside B's ECO
and the low-power derivative's last repairs.

Cause and fix
=============

sa-6 met its own margin but not the derivative's goal: the repair sized
to 0.25 ns on the third round's extraction, and the final extraction
read +0.296 ns against a setup goal of at least 0.40 ns. The margin now
covers the goal and the difference of about 0.08 ns between the two
extractions. The repair found the same ingress endpoints and made three
cells stronger in one pass (two instances in the stage's own count,
one of them sized twice):

.. code-block:: text

   [INFO RSZ-0094] Found 24 endpoints with setup violations.
          0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -0.299 | -9.4 | -1.7 | 24 | u_ingress.copy_code\[1\]_reg/D
         14* |  0 |  3 |  0 |  0 |  0 | +0.0% |  0.586 | -8.5 |  0.0 | 24 | u_ingress.copy_code\[1\]_reg/D
   [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
   fix: 2 cells resized for setup
   fix: 6 nets routed again

The final extraction reads +0.500 ns of setup and +0.081 ns of hold.

.. table:: Final figures of sa-7 and sa-6

   ========================  ==================  ==================
   Figure                    sa-7                sa-6
   ========================  ==================  ==================
   clk_core setup            +0.500 ns           +0.296 ns
   Hold, fast corner         +0.081 ns           +0.081 ns
   Power, workload run       69.1 mW             69.1 mW
   Cell area                 1,820,110 um2       1,820,100 um2
   ========================  ==================  ==================

Sign-off
========

``make signoff-sa CORES=6`` ends in SIGNOFF OPEN with 29 checks passed
and only the size check open (73,580 logic cells against at most
49,500), and every goal passes:

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF OPEN bahia_cfar-sa (not signed off): 29 passed; open: size;
   not applicable: frozen, levels, faults, record

.. table:: Sign-off figures of sa-7

   ==============================  ==========================
   Figure                          sa-7
   ==============================  ==========================
   clk_core setup, slow corner     +0.500 ns
   Hold, fast corner               +0.081 ns
   Power, workload run, typical    69.1 mW (clock 17.9 mW)
   Static IR drop, worst rail      0.139% (1.67 mV)
   Clock skew and insertion        0.190 ns and 2.045 ns
   Port skew                       0.086 ns
   Clock slew, typical             119.6 ps
   Utilization, routed             67.4%
   Die                             3,894,561 um2
   Coverage, lines and branches    99.27% and 98.13%
   Mutants caught, all, control    90% and 95%
   ==============================  ==========================

The project's own checks after the command pass: scan flush on all 8
chains (6 x 2,341, 2,337 and 276 flops), the reset check with idle
payload x and zero, the floorplan check (67.4%, 310 spare groups,
2.50%), the path report (masker write data and FIFO input reserves
3.756 and 2.826 ns), the clock report and the pin check (401 pins compared with A's LEF, 0
differences):

.. code-block:: text

   clock     corner   sinks   min (ns)   max (ns)  mean (ns)  skew (ns)    ports spread (ns)
   clk_core  slow     16400      2.057      2.257      2.147      0.200      170      0.070
   clk_core  fast     16400      0.771      0.875      0.837      0.105      170      0.045
   clk_cap   slow       276      1.564      1.682      1.626      0.117      274      0.062
   clk_cap   fast       276      0.605      0.635      0.621      0.030      274      0.016

sa-7 is a working-copy run, not a release.
