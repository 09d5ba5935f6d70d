.. ============================================================================
.. 34_compact_clean_clone.rst: the derivative signed off from a clean clone
.. ============================================================================

============================================
Run 34: the derivative from a clean clone
============================================

1. Run
======

A clean clone of the release commit 168e98c ran ``make compact-signoff``
from an empty build folder, on the machine's cores beside the release run
of run 33. It took 92.4 minutes (wall clock). The target built the patched
copy, the derivative's layout and views, ran every own check of the
derivative, built release 1.2's base as far as its fill stage for the
cell area table, and ran the derivative's whole sign-off:

=====================================  ==========================================
Step                                   Result
=====================================  ==========================================
Own checks of the derivative           all pass (exit 0): fill reading, clocks,
                                       select check, scan shift and capture,
                                       tester budgets, views and their check,
                                       floorplan check and its damaged copy,
                                       density, pin order and its damaged copy,
                                       each floorplan check on the other layout,
                                       power at six corners, cell area
Whole sign-off run                     SIGNOFF PASS, 30 passed (lock, frozen,
                                       levels and faults not applicable)
Goals and record                       3 of 3, 20 of 20
Layout against the working checkout    filled DEF equal byte for byte; views
                                       equal to the committed ones
=====================================  ==========================================

Lock was not applicable because the clone lies outside the folder of the
locked limits. Sign-off's figures equal run 33's: setup +0.698 ns, hold
+0.087 ns, 51.89 mW, the same wire length and cell area.
``34_signoff_summary.txt`` holds the lines that the run printed.

2. Release 1.2 in the same clone
================================

In the same clone, the base's filled DEF that the cell area table built,
and the change's filled DEF built afterwards with ``make eco-layout``, equal
release 1.2's byte for byte (the working checkout's layouts of runs 29 to
31), so the present scripts still build release 1.2 unchanged.

3. Not run
==========

``make signoff`` from a clean clone, which builds and signs off release
1.2's two layouts and the derivative in one run, was not run. From the
stage times of runs 31 and 34 it would take about 4.2 hours on eight cores.
