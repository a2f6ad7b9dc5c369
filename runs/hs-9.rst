.. ==============================================================
.. hs-9.rst  Speed grade rebuilt on a clean clone
.. ==============================================================

=====================================================================
hs-9: speed grade rebuilt on a clean clone, equal to hs-8
=====================================================================

hs-9 is one uninterrupted ``make signoff-hs CORES=6`` on a clean clone
of commit a589a39 with an empty HOME, started at 06:11 UTC. It built
B's patched tree, the speed grade's tree and every stage of the speed
grade from synthesis to GDS, views and pictures, then ran the sign-off
command and the project's own checks. No other flow ran beside it. The
clone had no locked limits beside it, so the lock check had nothing to
compare.

Stages
======

The stages ended at these times (UTC), from the stage logs:

.. code-block:: text

   synthesis and floorplan      06:14
   placement and repair         06:21
   clock tree                   06:26
   global route                 06:31
   detailed route               06:46
   antenna repair               06:53
   ECO rounds 1, 2, 3           07:09, 07:18, 07:28
   last repairs                 07:41
   final                        07:45

Synthesis to the final database took 1 h 34 min. The final database
equals hs-8's byte for byte:

.. code-block:: text

   75e575054c633c930a4ea44d90357364e99cec3808d58e9ab2bc0d0158d6d2d4  build/hs/flow/6_final.odb (hs-9)
   75e575054c633c930a4ea44d90357364e99cec3808d58e9ab2bc0d0158d6d2d4  build/hs/flow/6_final.odb (hs-8, its sign-off's inputs)

so hs-8's stage figures (runs/hs-8.rst) stand for hs-9.

Sign-off
========

The command ends in SIGNOFF OPEN with 28 checks passed and only the size
check open (73,094 logic cells against at most 49,500). The lock check
is not applicable in a clone without the locked limits beside it, which
makes one check fewer than hs-8's 29. Every goal passes, with the same
figures as hs-8's sign-off:

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF OPEN bahia_cfar-hs (not signed off): 28 passed; open: size;
   not applicable: lock, frozen, levels, faults, record

.. table:: Sign-off figures of hs-9

   ==============================  ==========================
   Figure                          hs-9
   ==============================  ==========================
   clk_core setup, 7.143 ns        +0.433 ns
   Hold, fast corner               +0.080 ns
   Power, workload run, typical    85.8 mW (clock 23.6 mW)
   Static IR drop, worst rail      0.176% (2.11 mV)
   Clock skew (sign-off)           0.301 ns
   Coverage, lines and branches    99.28% and 98.18%
   ==============================  ==========================

The project's own checks pass: scan flush on all 8 chains, the reset
check with idle payload x and zero, the floorplan check, the path report
(masker reserves 2.026 and 2.522 ns), the clock report and the pin
check. The rebuilt views equal the committed ones in views/hs. hs-9 is a
clean-clone run of ``make signoff-hs``, not a release run: no release
target or input list exists yet for the designs of the current RTL, and
``signoff run --release`` was not run (its bars fail on any open item,
and the size check is open).
