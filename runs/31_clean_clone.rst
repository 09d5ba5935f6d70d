.. ============================================================================
.. 31_clean_clone.rst: make signoff from a clean clone of release 1.2
.. ============================================================================

======================================
Run 31: release 1.2 from a clean clone
======================================

1. Clean clone
==============

A clean clone of the release commit 576e4d1 ran ``make signoff`` from an
empty build folder, pinned to eight of the machine's fifteen cores, while
the release run and CI of section 2 ran on the others. It took 158.4
minutes (wall clock) and built the base, the change and the views of both,
ran every own check on both layouts and both whole sign-off runs:

=====================================  ==========================  ==========================
Step                                   Base                        Change (delivered)
=====================================  ==========================  ==========================
Whole sign-off run                     SIGNOFF PASS, 30 passed     SIGNOFF PASS, 31 passed,
                                       (lock, frozen, levels and   frozen 7 of 7 (lock, levels
                                       faults not applicable)      and faults not applicable)
Record check                           20 of 20                    20 of 20
Own checks                             all pass                    all pass
Layout against the working checkout    DEF and netlist equal       DEF equal byte for byte
                                       byte for byte
=====================================  ==========================  ==========================

Lock was not applicable because the clone lies outside the folder of the
locked limits. Every ``-damaged`` demonstration failed as it must, and the
command exited 0, with no listed miss left. Sign-off's figures equal those
of runs 29 and 30: setup +0.909 ns on both layouts, hold +0.088 ns (base)
and +0.090 ns (change), power 41.85 mW and 51.88 mW, and the same wire
length. ``31_signoff_summary.txt`` holds the verdict lines.

2. Release run and CI
=====================

``signoff run signoff/rooibos_bdp_eco.toml --release`` at the release commit
in the working checkout ended in SIGNOFF PASS with 32 checks passed (run
30). CI (``.ci/run``) passed in a clean clone of commit 7b6efb1 with an
empty HOME: 10 of 10 steps in 5.7 minutes.
