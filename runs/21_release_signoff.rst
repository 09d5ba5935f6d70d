.. ============================================================================
.. 21_release_signoff.rst: recorded and release sign-off of the filled layout
.. ============================================================================

==========================================
Run 21: sign-off of the filled layout, 1.0
==========================================

1. Runs
=======

Four whole sign-off runs judged the filled layout: the ECO layout of run 15
with the fill stage of run 18, the views of run 20 and the bench with the
lost-slot edge case. Each ran alone, with nothing else of the sign-off
command beside it.

==========================  ==========  ====================================  ===========================================
Run                         Commit      Where                                 Verdict
==========================  ==========  ====================================  ===========================================
``--record``                55a8857     the working checkout                  SIGNOFF PASS, 30 passed, 4 not applicable
``make signoff``            a8cc2ba     a clean clone, built from empty       SIGNOFF PASS, 30 passed, 4 not applicable
``--release``               a8cc2ba     the same clone                        SIGNOFF PASS, 30 passed, 4 not applicable
``--release``               c057152     the working checkout                  SIGNOFF PASS, 31 passed, 3 not applicable
==========================  ==========  ====================================  ===========================================

Commit a8cc2ba adds only a run record to 55a8857. In the clean clone
``make`` rebuilt synthesis, placement, routing, the ECO round and the fill in
19 minutes, with the ECO and filled DEF equal byte for byte to those of the
working checkout, the LEF and Liberty views equal to the committed ones, the
scan shift passing at three corners and the four-state, clock gate and view
checks passing. Its sign-off compared its figures with ``runs/signoff.csv``
(record 20 of 20). The lock check was not applicable there, because the
clone lies outside the folder that holds the locked limits; the runs in the
working checkout passed it (2 of 2). Commit c057152 adds only documents and
a line of the tool table to a8cc2ba.

The release runs (``--release``) leave out the kit's extra DRC rules, as the
command does for a release of over 10,000 cells, and took 7.5 and 8.6
minutes. The other two runs ran all 862 rules of the deck with no marker.
Every other check of the release runs passed as in the recorded run, with
record 20 of 20.

The recorded run wrote ``runs/signoff.csv``, whose figures equal those of
run 15: the fill stage changes nothing that sign-off measures, since its
extraction skips the fill (run 18). ``21_signoff_summary.txt`` holds the
lines that it printed.

2. Figures
==========

The main figures of the recorded run are listed below.

==================================  ===============================================
Figure                              Value
==================================  ===============================================
setup, func, slow                   +0.424 ns
hold, func, fast                    +0.091 ns
setup / hold, shift                 +20.214 ns (slow) / +0.091 ns (fast)
largest clock port skew             0.075 ns of 0.5 ns (core_clk, slow)
IR drop                             VDD 0.057%, VSS 0.060%
power, workload, typical            43.68 mW
DRC                                 862 rules of the kit's deck, no marker
LVS                                 clean, memories as black boxes
coverage                            100% of 642 lines, 100% of 237 branches
mutants                             96.7% of 30, 95% of 20 in control logic
goals                               3 of 3 (idle beats 0, grant wait 23,
                                    die 2,781,069 um2 of 2,790,000)
rebuilt                             4 of 4 views equal
==================================  ===============================================

3. Open
=======

The pending list holds ``own:fill_parasitics``: sign-off's extraction
skips the fill, and the grounded reading of run 18 (+0.086 ns setup,
+0.092 ns hold) stands in for its timing.
Nothing else is open in sign-off's terms. The weak points that the records
list stand in the README's open items.
