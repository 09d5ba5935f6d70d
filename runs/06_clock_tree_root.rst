.. ============================================================================
.. 06_clock_tree_root.rst: root buffering of the clock trees left to the tree builder
.. ============================================================================

===================================
Run: clock tree root buffering
===================================

1. Cause
========

The first clock tree was built on the stand-in netlist (2,313 core_clk
sinks) with the root buffered every 160 um, as the usual IHP setting of the
buffer distance asks. The tree came out 20 levels deep, and its insertion
delay at the slow corner on placement wires was 2.68 to 2.95 ns, over the
specification's 2.7 ns before any routing. Every buffer on the 1.1 mm climb
from the south pins through the column gap and the spread along the channel
adds about 130 ps.

2. Fix
======

The buffer distance is left out. The tree builder then buffers the long
root wires itself, with the largest buffers, and the fanout limit of 8 still
binds every level through the cluster size of 8. Longer fixed distances were
tried and all came out deeper than the builder's own choice.

3. Figures
==========

The table gives the tree builder's own figures for core_clk at the slow
corner on placement wires, before timing repair.

=============  ===========================  ======  =================
Netlist        Root buffering               Levels  Latency (ns)
=============  ===========================  ======  =================
stand-in       every 160 um                 20      2.68 to 2.95
stand-in       every 300 um                 13      2.02 to 2.33
stand-in       every 400 um, buf_8, buf_16  11      1.29 to 1.58
stand-in       tree builder's own           9       1.29 to 1.61
real RTL       every 400 um                 14      1.82 to 2.13
real RTL       tree builder's own           10      1.56 to 1.86
=============  ===========================  ======  =================

The routed figures of the chosen tree are in the record of the first route.
