.. ============================================================================
.. 15_recorded_signoff.rst: test port trees repaired, whole sign-off passes
.. ============================================================================

=====================================
Run 15: whole sign-off, recorded
=====================================

1. Cause
========

The whole sign-off run on the layout of run 14 (commit dabed33) passed every
check but one before it was stopped in DRC::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 3 pins over; worst u_diffmul.stage2_tag[66]$_DFF_P_/SCE
            2.516 ns (at most 2.507), u_diffmul.stage2_tag[67]$_DFF_P_/SCE 2.516 ns (at most 2.507)

The three pins hang on ``net2409``, driven by an sg13g2_buf_1 of the
``scan_en`` tree in the channel above the lower ring row, whose wire runs
round the west end of that row to registers below the history row. Both test
ports are held constant by case analysis in both modes, so the timer gives
their nets no slew, and design repair in the flow never saw this tree.

2. Fix
======

The clock tree, routing and ECO stages lift the case analysis of
``scan_en`` and ``scan_mode`` around design repair (``flow/test_nets.tcl``),
and the ECO stage now also repairs where a slew or load limit is missed on
extracted wires. The ECO stage is part of ``make``, and sign-off judges its
layout.

The ECO stage was tried first on the layout of run 14 alone: it found 4 slew
misses and repaired them with 12 buffers, 46 resized cells and 256 hold
buffers, with 0 router violations. The run recorded here rebuilt the stages
from the clock tree with the fix in all three.

3. Figures
==========

On the new layout the ECO stage still found 4 slew misses on extracted wires
(``build/backend/reports/eco.txt``) and repaired them with 13 buffers and
235 hold buffers, changing 338 cells and rerouting 645 nets, with 0 router
and 0 antenna violations. The whole sign-off run then ended::

    PASS  electrical   19 of 19 items passed
    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed, 1401 s
    SIGNOFF PASS rooibos_bdp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The table compares the figures of sign-off, and of the flow where sign-off
has none, with those of run 11.

====================================  ==============  ==============
Figure                                Run 11          Run 15
====================================  ==============  ==============
setup WS, func slow (ns)              0.636           0.424
hold WS, fast (ns)                    0.032           0.091
slew misses at sign-off               0               0
cells placed without fill             38,925          39,425
cell area (um2)                       835,722         838,661
utilization with macros               56.7%           56.8%
IR drop                               0.061%          0.060%
workload power (mW)                   43.2            43.7
mutants caught, all and control       90% and 95%     96.7% and 95%
skew over both trees, slow (ns)       0.367           0.283
capture minus memory pin, slow (ns)   0.103 to 0.306  0.001 to 0.167
====================================  ==============  ==============

Setup slack fell by 0.21 ns, because design repair at routing now buffers
the test port trees (420 buffers against 168 in run 11) and the wires moved.
The run was made with ``--record``, which wrote the 18 main figures to
``runs/signoff.csv``; later runs are held within 2% of them.

4. Own checks
=============

On this layout the scan shift simulation passed on all eight chains, the
clock check passed in both modes at all three corners, and the gate check,
the four-state check after reset and the floorplan check passed. The
four-state check was run once on a copy of the RTL in ``build/xcheck_bad``
whose reset leaves ``m_axis_tvalid`` unknown, and failed::

    BENCH ERROR at core edge 10: stream control output unknown: tvalid x tlast 0 tid 00000000
    XCHECK FAIL (log build/xcheck_bad/out/xcheck.log)

5. Rebuild
==========

``make signoff`` was then run in a clean clone of commit 45b19b9, outside
this checkout. It rebuilt the ECO layout byte for byte, passed the
project's own checks, and its whole sign-off run ended in SIGNOFF PASS, with
``record`` passing 20 of 20 items against ``runs/signoff.csv`` (``lock`` was
not applicable in that folder).

6. Not run
==========

Metal density was not checked (the sign-off density rules are off and the
layout has no metal fill). The memories are black boxes in DRC and LVS.
