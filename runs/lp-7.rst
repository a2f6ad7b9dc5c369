.. ==============================================================
.. lp-7.rst  Low-power derivative's last repairs with setup sizing
.. ==============================================================

=====================================================================
lp-7: low-power derivative's last repairs again, with setup sizing
=====================================================================

lp-7 runs the low-power derivative's last repairs (lp/fix.tcl) and the
stages after them again on lp-6's third ECO round (runs/lp-6.rst), with
the setup repair by sizing of commit 524f971 and its margin of 0.50 ns
(commit f4cef97). Both changes came after lp-6, so the stage's inputs
had changed. It ran in the working copy with ``make lp-final lp-gds
lp-views lp-picture`` at the pinned thread counts, beside B's ECO and
the compact derivative's sign-off.

The third round's extraction already had more than the margin, so the
repair changed nothing:

.. code-block:: text

   fix: 15 leaves made stronger for clock slew
   fix: envelope_table.u_macro/A_DOUT[4] drives 65.3 fF, buffered at its pin
   fix: envelope_table.u_macro/A_DOUT[0] drives 70.2 fF, buffered at its pin
   [INFO RSZ-0098] No setup violations found
   fix: 0 cells resized for setup

The final database equals lp-6's byte for byte (SHA-256
ab0326f91fee03f5b575cc24597989466b9bc00a6f3cb94101ee2afc24222a58, the
checksum that lp-6's sign-off lists among its inputs), and the rebuilt
views equal those committed from lp-6. The final extraction reads
+0.549 ns of setup and +0.080 ns of hold, as in lp-6.

lp-6's sign-off (SIGNOFF OPEN, 29 passed, size open, goals pass, own
checks pass) was made on this database and stands for lp-7, so
``make signoff-lp`` was not run again.
