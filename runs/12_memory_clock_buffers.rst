.. ============================================================================
.. 12_memory_clock_buffers.rst: memory clock pins delayed by a buffer, rejected
.. ============================================================================

====================================
Run 12: buffers at the memory clocks
====================================

1. Cause
========

In run 11 the capture registers of the memory ports were clocked up to
0.31 ns after their memory's clock pin at the slow corner, over the local
goal of 0.2 ns (review finding R9). The registers sit behind the capture
clock gate of their port, and the memory clock pins hang on plain leaves of
the core_clk tree, so the gate's delay is the offset.

2. Fix tried
============

The clock tree stage put one sg13g2_buf_1 in front of the memory clock pins
of each leaf net (12 buffers), to stand in for the gate, and the stages after
it ran unchanged.

3. Figures
==========

The table compares the project's clock check at the slow corner in mode
``func``.

=============================  ==============  ==============
Figure                         Run 11          Run 12
=============================  ==============  ==============
capture minus pin, range (ns)  0.103 to 0.306  -0.060 to 0.470
ports over the 0.2 ns goal     8 of 10         1 of 10
core_clk insertion (ns)        1.745 to 2.112  1.941 to 2.471
skew over both trees (ns)      0.367           0.530
largest clock slew (ps)        217             519
setup WS, routed (ns)          0.531           0.517
hold WS fast, routed (ns)      0.016           0.031
scan shift simulation          pass            chain 0 fails
=============================  ==============  ==============

The router took the net ``clknet_1_0_0_core_clk`` round the west end of the
lower ring row (2,054 um on Metal5 against 696 um in run 11), and the ring2
port A capture registers behind it came 0.47 ns late. The scan shift
simulation failed on chain 0 (cfg_clk) with setup-check warnings at
``u_regs.core_in_test``, which was not traced further.

4. Decision
===========

The change was taken out and the layout of run 11 kept. The offset of run 11
lies in the direction that lengthens the memory read paths, which keep
positive slack, and the goal stays open in ``signoff/pending`` with its
figure.
