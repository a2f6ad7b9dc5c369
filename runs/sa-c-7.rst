.. ==============================================================
.. sa-c-7.rst  C stepping ECO on sa-7
.. ==============================================================

=====================================================================
sa-c-7: C stepping ECO on sa-7, routed with the flow's settings
=====================================================================

sa-c-7 runs the C stepping's metal-only ECO (sa_c/eco_c.tcl) on the
compact derivative's final database of run sa-7 (runs/sa-7.rst), with
``make sa-c-final sa-c-gds sa-c-views sa-c-picture`` and ``make
signoff-sa-c CORES=6`` in the working copy at the pinned thread counts.
Its scripts are those of sa-c-6, whose crossing pass keeps the flow's
global-route layers and adjustments (runs/sa-c-6.rst). sa-c-6 had
stopped before routing on sa-5's setup miss, which sa-7 has mended.

Rewiring
========

The rewiring and its logic check pass, with 11 decode inputs taken
through a spare inverter beside their gate, and every path through the
rewired nets meets timing before routing:

.. code-block:: text

   status write decode: 11 inputs taken through a spare inverter beside their gate
   c logic: strict compares, decodes, clears, overflow next states and read selects match the C equations
   nets rewired                          200
   crossing nets                          61
   spare cells used                       85
   func     worst setup through the nets       u_ingress.copy_code[1]_reg/D     +0.758 (after routing)

The 85 spare cells are 40 inverters, 14 NOR2, 12 AND2, 7 NAND2, 4 OR2,
4 MUX2 and 4 flops, listed by role, group and distance in
c_1_spares.rpt. 2,395 spare cells stay free, 2.20% of the other
standard cells with tie cells not counted, and 260 of the 310 groups
are untouched.

Route
=====

Both passes closed with no marker and no antenna net:

.. code-block:: text

   local     detailed route, round 1: 7 markers, 217 s
             detailed route, round 2: 0 markers, 205 s
   crossing  detailed route, round 1: 38 markers, 353 s
             detailed route, round 2: 1 markers, 169 s
             detailed route, round 3: 0 markers, 179 s
   compare: nets changed 216, listed 216
   compare: clock nets 4362, changed 0
   compare: the changed nets are exactly the listed nets

The crossing pass keeps the flow's layers and adjustments, so the
crossing nets run mostly on Metal3 (``make sa-c-nets``, c_4_nets.rpt):

.. code-block:: text

   net              Metal1  Metal2   Metal3  Metal4  Metal5     total   upper
   crossing nets       0.0  3339.4  12370.2  1177.3   432.9   17319.8    9.3%
   all changed nets    0.0  5440.2  17865.9  2321.4   679.6   26307.1   11.4%

The plan puts the crossing routes on Metal4 and Metal5, so that item
stays in signoff/pending with this figure.

Sign-off
========

``make signoff-sa-c CORES=6`` ends in SIGNOFF OPEN with 30 checks passed
and only the size check open (73,841 logic cells against at most
49,500), and every goal passes:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF OPEN bahia_cfar-sa-c (not signed off): 30 passed; open: size;
   not applicable: levels, faults, record

.. table:: Sign-off figures of sa-c-7 and its base sa-7

   ==============================  ==========================  ==========================
   Figure                          sa-c-7                      sa-7
   ==============================  ==========================  ==========================
   clk_core setup, slow corner     +0.462 ns                   +0.500 ns
   Hold, fast corner               +0.081 ns                   +0.081 ns
   Removal, output hold, fast      +0.127 ns, +0.142 ns        +0.127 ns, +0.142 ns
   Cells added, removed, moved,    0, 0, 0, 0                  \-
   resized
   Power, workload run, typical    69.1 mW (clock 17.9 mW)     69.1 mW (clock 17.9 mW)
   Static IR drop, worst rail      0.139% (1.67 mV)            0.139% (1.67 mV)
   Clock skew and insertion        0.190 ns and 2.045 ns       0.190 ns and 2.045 ns
   Port skew                       0.085 ns                    0.086 ns
   Coverage, lines and branches    99.28% and 98.15%           99.27% and 98.13%
   Mutants caught, all, control    90% and 95%                 90% and 95%
   Random compare points           33 of 51,038                33 of 51,026
   ==============================  ==========================  ==========================

The bench ran its 12 runs with ``+stepping=C`` and the 24 gate-level
runs on the C netlist, and they pass. The project's own checks after the
command pass: scan flush on all 8 chains, the reset check of the C tree
with idle payload x and zero, the layer XOR against sa-7's GDS (0 of 11
base layers differ, 13 of 35 metal layers changed) with its failing
case (a moved Cont shape fails on Cont alone), the path report (masker
reserves 3.756 and 2.825 ns), the clock report, the overflow register's
proof with its cover and its failing clear-wins case, and the ECO's
failing cases (a moved clock wire and swapped read select legs):

.. code-block:: text

   clock     corner   sinks   min (ns)   max (ns)  mean (ns)  skew (ns)    ports spread (ns)
   clk_core  slow     16400      2.058      2.257      2.148      0.199      170      0.070
   clk_core  fast     16400      0.771      0.876      0.837      0.105      170      0.043
   clk_cap   slow       276      1.565      1.682      1.626      0.117      274      0.062
   clk_cap   fast       276      0.605      0.635      0.621      0.030      274      0.016

The C stepping's Liberty differs from sa-7's in 3,382 of its 10,953
timing values, by at most 24.5 ps (``s_axis_tdata[36]``, slow corner),
where the status write decode loads ingress nets. Its LEF and SDC equal
sa-7's. sa-c-7 is a working-copy run, not a release.
