.. ============================================================================
.. 07_clock_balance.rst: cfg_clk tree delayed to the mean of core_clk
.. ============================================================================

===================================
Run: balance of the two clock trees
===================================

1. Cause
========

cfg_clk clocks only the register file by the south pins (356 sinks), so
its tree came out about 0.8 ns shorter than that of core_clk, which reaches
6,743 registers and 20 memory clock pins over the whole core. cfg-to-core
paths are timed in one core cycle, so the gap costs hold buffers on every
crossing and breaks the specification's rule that the two trees are
balanced to each other.

2. Fix
======

The clock tree stage measures the mean late arrival of each clock at its
registers and memories, puts one buffer (sg13g2_buf_4) at the root of
cfg_clk to learn its delay, and then adds as many more as leave the
smallest gap. The own clock check counts the skew over the sinks of both
trees together against the 0.6 ns limit.

3. Figures
==========

The table gives the mean late arrival at the slow corner on placement wires
after each buffer (from ``build/backend/reports/cts_balance.txt``).

=======  ================  ===============
Buffers  core_clk (ns)     cfg_clk (ns)
=======  ================  ===============
0        2.135             1.364
1        2.135             1.487
3        2.135             1.742
6        2.135             2.125
=======  ================  ===============

On the routed layout, extracted, the mean latency at the slow corner is
2.086 ns on core_clk and 2.039 ns on cfg_clk, and the skew over both trees
is 0.389 ns. Sign-off reads 2.086 and 2.039 ns of mean clock arrival and a
port skew of 0.069 ns.
