.. ============================================================================
.. 10_eco_trial.rst: the ECO stage forced through one repair round
.. ============================================================================

===================================
Run: ECO stage trial
===================================

1. Cause
========

``make eco`` repairs the finished layout only where some scene fails setup
or hold on extracted wires. The first routed layout fails none, so the
stage left it as it was (``build/backend/reports/eco.txt``). To see the
repair round work at all, a copy of the stage was run with the repair
forced and a setup target of 1.0 ns, which the layout misses by 0.24 ns.

2. Fix
======

None was needed. The round removed the fillers, repaired setup and hold
inside an incremental global route, legalized the new and resized cells
with every other cell locked, took up the wires of each net on a changed
cell, and routed, filled and connected again.

3. Figures
==========

The round took 38 seconds. The table compares sign-off's figures before and
after it.

==========================  ==========  ===========
Figure                      Before      After trial
==========================  ==========  ===========
cells added or changed      n/a         193
nets rerouted               n/a         362
router violations           0           0
setup slack (ns)            0.887       1.010
hold slack (ns)             0.027       0.087
cell area (um2)             708,244     709,410
==========================  ==========  ===========

Sign-off passed placement, antenna, routing and slack on the trial's DEF.
The trial's layout is not the design's: only the stage's own run, which
changed nothing, feeds the GDS.
