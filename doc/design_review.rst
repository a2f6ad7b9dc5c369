.. ==============================================================
.. design_review.rst  Plan review findings and their coverage
.. ==============================================================

=========================
Bahia-CFAR plan review
=========================

1. Findings
===========

The plan was reviewed before design work by working concrete cases
through it. Each finding below has its failing case, its severity, the
fix that the plan took, and the bench run or flow run that covers it.
Bench runs are named by their ``+test`` argument.

.. table:: Review findings

   ====  ========  ==============================================  ============================================  ==============================
   Id    Severity  Failing case                                    Fix                                           Covered by
   ====  ========  ==============================================  ============================================  ==============================
   R1    Serious   Back-to-back shots: a bin-20 target of the      One shot context per bank, shot number        ``backtoback``, ``workload``
                   next shot left before the older shot's re-run   bit 0 in every detection, the end-of-shot
                   words and end of shot, and overwrote its        word last in its shot
                   top-two list before mask pass 2
   R2    Serious   The free-words rule let a lane FIFO take        Per-lane credits over the whole loop, a       ``stalls``, FIFO assertions
                   about 21.5 words in 16 under dense detections   separate masker FIFO for re-run and
                   and a stalled egress                            end-of-shot words
   R3    Serious   A short shot's envelope copy rewrote the copy   A shot's last beat waits for every lane to    ``codechange``
                   that the older shot's second pass still used,   finish the older shot; commands wait for an
                   and overtook a queued table write               idle table
   R4    Serious   Full-scale cells beyond the shot made CUTs      Rank scaled to the real reference cells,      ``masking``
                   0 to 5 and 506 to 511 blind at rank 12          ceil(q x n / 2R)
   R5    Serious   A core reset near a clock edge could move the   No asynchronous reset on SRAM pin             ``resets``, reset section of
                   address of a table write in flight              registers; the table is undefined after a     the plan
                                                                   core reset and is reloaded
   R6    Serious   A dense next shot's pass-0 words went first,    The older shot's words go first; the bound    ``stalls``, ``workload``
                   and the older shot's last word left about       is derived for any number of detections
                   1,370 cycles after its last beat
   R7    Serious   A target between two bins took both mask        Strong candidates are local maxima; a pass    ``masking`` (local maxima);
                   passes, and a second target went unmasked       is skipped once its residual is below the     the skip cannot fire, see
                                                                   strong threshold                              below
   M1    Minor     Back-to-back shots need ``REF_CELLS`` + 2       Flush steps after every last beat             ``backtoback``, figure
                   flush steps                                                                                   shot_cycles
   M2    Minor     The first outline gave 53.8% utilization        Outline from the first synthesis at 52%       floorplan check on the placed
                                                                                                                 design
   M3    Minor     Spares on a 130 um grid gave 1.76%              100 um grid, about 2.9%                       spare coverage in the
                                                                                                                 floorplan check
   M4    Minor     The SRAM read figure was the table's            6.42 ns from the datasheet; register at the   placed timing of the bank
                   smallest entry                                  pins kept                                     read paths
   M5    Minor     The detector tail left out the east lanes'      Tail of 20 cycles in the latency table        figure latency_cycles
                   extra stage
   ====  ========  ==============================================  ============================================  ==============================

The skip of R7 has become unreachable through the kept-target rule of
S3. Both kept targets hold at least the strong threshold and stand more
than 31 bins apart, so the first pass never writes the second target's
bin, and no pass reads a residual below the threshold. A count over all
eleven bench runs found no skip in 579 target reads. The skip stays in
the masker as a guard, and its mutant is listed as a survivor in
signoff/pending.

2. Second review
================

A second reading of the plan against the requirements gave the cases
below. Each one held for the plan, and the specification now settles
it.

.. table:: Second review

   ====  ========  ==============================================  ============================================  ==============================
   Id    Severity  Failing case                                    Fix                                           Covered by
   ====  ========  ==============================================  ============================================  ==============================
   S1    Serious   With the egress stalled near a shot's end, the  The masker starts, and may send its           ``stalls``
                   masker could start and send a zero-count end    end-of-shot word, only after the shot's last
                   of shot before the detector judged bins 502     CUT has been judged and its word queued
                   to 511
   S2    Serious   Holding a newer shot's pass-0 words behind the  A newer shot's pass-0 words may leave while   ``backtoback``, ``stalls``
                   older shot's end of shot stopped the ingress    the older shot is masked; bit 25 separates
                   and broke the rate under dense detections       them
   S3    Serious   A strong sidelobe took the second mask pass     A candidate within 31 bins of a kept target   ``masking``
                   from a real target, and counted as a strong     replaces it only when larger; the strong
                   target                                          count counts groups 31 bins apart
   S4    Minor     A strong target in bin 0 or 511 failed the      A neighbour outside the shot counts as 0 in   ``masking``
                   local-maximum test against a full-scale cell    the local-maximum test
   S5    Serious   Replies sharing the egress pushed a dense       The older shot's words go ahead of replies    ``replies``
                   shot's last word past 1,000 cycles              and newer shots
   ====  ========  ==============================================  ============================================  ==============================
