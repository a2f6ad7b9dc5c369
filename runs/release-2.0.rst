.. ==============================================================
.. release-2.0.rst  Release 2.0: the six designs on clean clones
.. ==============================================================

=====================================================================
release-2.0: A, B and the derivatives rebuilt on clean clones
=====================================================================

Release 2.0 is the commit that adds this record, whose message names it
so. It holds the six designs of the masker's current rules (interface
specification, sections 6.3, 6.4 and 9.1). Every one was built and
signed off on a clean clone with an empty HOME: A, B, the low-power
derivative, the compact derivative and its C stepping on three clones of
commit 92a82df on 2026-12-28, and the speed grade in run hs-9
(runs/hs-9.rst) on a clone of commit a589a39. Commit a589a39 and
92a82df have the same content at every path of the input list, the
Makefile included (``git diff a589a39 92a82df`` lists none of them).
The clones sat beside the specification's locked limits, so the
sign-off runs of this record compared them (lock passed); hs-9's clone
did not (lock not applicable there).

What ran
========

Three clones, each with its own build folder, side by side. The
derivatives' runs were started under ``nice -n 19``, so that A and B
took the cores first; each flow kept its own thread counts (6 a stage,
12 for detailed routing, the antenna stage, the ECO rounds and the fix
stage), and runs repeat at a fixed thread count, not at a fixed load.
A derivative's sign-off waited for 24 GB of free memory and for the
other derivative's sign-off to end.

1. Clone 1: ``make release CORES=12``, from 09:20:17 UTC. A from
   synthesis to its final database (10:56:28) and GDS, B's patched tree
   synthesized beside it; then A's views and pictures (11:08:12) beside
   B's ECO and GDS (11:25:50) and B's views (11:33:01); then ``make
   signoff`` (11:55:30), ``make signoff-b`` (12:23:22), and the two
   release-bar runs ``signoff run ... --release`` (12:40:42, 12:59:31).
2. Clone 2: ``make stepping-b lp-final lp-gds lp-views lp-picture``
   from 09:28:57, final database at 12:42:13, then ``make signoff-lp
   CORES=6`` from 13:12:43 to 13:40:28.
3. Clone 3: ``make stepping-b sa-final sa-gds sa-views sa-picture``
   from 09:30:53, final database at 12:28:56; ``make signoff-sa
   CORES=6`` from 12:44:51; beside it ``make sa-c-links sa-c-synth
   sa-c-final sa-c-gds sa-c-views sa-c-picture`` from 12:49:21, final
   database at 13:20:12; then ``make signoff-sa-c CORES=6`` from
   13:40:58 to 14:11:32.

No release-bar run was made for the derivatives. A's and B's show what
such a run gives while the size check is open.

Databases
=========

Each clean clone's final database equals, byte for byte, the one of the
working-copy run that the documents cite. Every database that the
clones wrote was compared by SHA-256 with the working copy's of the same
name, and all are equal: 14 of A's stages, 17 of the low-power
derivative's, 17 of the compact derivative's, B's 2 and the C
stepping's 1. No clone had a changed file after its run, so the
views and pictures that they rebuilt equal the committed ones.

.. code-block:: text

   design                   clone run             equals      SHA-256 of 6_final.odb
   A, bahia_cfar            make release          route-9     db89ae9c15d9c966...
   B, bahia_cfar-b          make release          eco-b-5     7e6676f28118f8c1...
   bahia_cfar-lp            make signoff-lp       lp-6        ab0326f91fee03f5...
   bahia_cfar-hs            make signoff-hs       hs-8        75e575054c633c93... (hs-9)
   bahia_cfar-sa            make signoff-sa       sa-7        e690eafa816f3b70...
   bahia_cfar-sa-c          make signoff-sa-c     sa-c-7      96ab57014f0a62cf...

The full checksums stand in signoff/release-2.0-databases.sha256
(``make release-2.0-databases`` in a tree that has built them), and the
release commit's 264 stage inputs in signoff/release-2.0-inputs.sha256
(``make release-2.0-inputs``, which CI runs with its failing case).

Sign-off
========

.. code-block:: text

   run                        verdict        passed  open or failed  setup (ns)  hold (ns)  power (mW)
   make signoff               SIGNOFF OPEN   29      size (open)     +0.382      +0.065     107.2
   make signoff-b             SIGNOFF OPEN   30      size (open)     +0.385      +0.067     107.2
   make signoff-lp            SIGNOFF OPEN   29      size (open)     +0.549      +0.075      72.8
   make signoff-sa            SIGNOFF OPEN   29      size (open)     +0.500      +0.081      69.1
   make signoff-sa-c          SIGNOFF OPEN   30      size (open)     +0.462      +0.081      69.1
   A, --release               SIGNOFF FAIL   30      size (failed)
   B, --release               SIGNOFF FAIL   31      size (failed)

A's synthesis counts 73,588 logic cells, B's 73,502, the low-power and
compact derivatives' 73,580 and the C stepping's 73,841, against at
most 49,500 (signoff/pending). The release bars turn every open item
into a failure, so the two release-bar runs fail on size alone; record
passed in both. Each ``make signoff*`` target exited 0, so the
project's own checks that it runs after the sign-off run passed as
well. ``make release`` exited 2, because the two release-bar runs
failed.

The figures equal those of the working-copy sign-offs of route-9,
eco-b-5, lp-6, sa-7 and sa-c-7, as the databases are the same.
