.. ============================================================================
.. 04_wider_column_gaps.rst: wider column gaps tried against the overflow
.. ============================================================================

======================================
Run 04: wider column gaps
======================================

1. Cause
========

Run 03 overflowed the reduced global-route capacity in the central column
only: 724 of its 729 tracks of overflow were vertical, between x = 950 and
1000 um, where the 40 um gap between the history memories and the 60 um gap
between the lower rings carry the detector's signals north to the contexts.

2. Trial
========

Both column gaps were widened to 80 um (settings ``ring_column_gap`` and
``hist_column_gap``), with the same netlist (24,951 cells) and all else
unchanged. The pairs stay centred on the core's middle line.

3. Figures
==========

The two runs compare as follows.

=========================  ===============  ===============
Figure                     gaps 60 / 40 um  gaps 80 / 80 um
=========================  ===============  ===============
overflowing gcell edges    315              606
overflow (tracks)          729              4272
worst gcell overflow       8                12
setup worst slack, placed  +0.474 ns        +0.472 ns
setup worst slack, grt     +0.663 ns        +0.684 ns
hold worst slack, ideal    -0.651 ns        -0.606 ns
=========================  ===============  ===============

The wider gaps drew more of the vertical traffic into the central column
(worst near x = 1010, y = 340 um) instead of spreading it, and the overflow
grew almost sixfold.

4. Decision
===========

The plan's gaps (60 um between the rings, 40 um between the histories) stay.
The overflow of run 03 is against the capacity left by the layer
adjustments, which favour a fast detailed route, and all of it still has
free tracks; it is to be judged again at global route after the clock tree.
