.. ============================================================================
.. 01_power_grid.rst: Metal5 straps moved from the core grid to the memories
.. ============================================================================

===================================
Run 01: power grid on the core
===================================

1. Cause
========

The first grid had Metal1 rails, horizontal Metal5 straps over the whole
core (2 um wide, 40 um pitch) and vertical TopMetal1 straps, with the rails
joined to TopMetal1 by via stacks. It ran on the throwaway stand-in netlist
(22,600 cells, the real port list and all six memories), before the RTL was
complete, and the grid stage stopped: 86 bands of rails, each about 15.5 um
tall and centred on a Metal5 strap, had no via stack to TopMetal1. Metal1
and Metal5 run in the same direction, so a strap lies across the stacks of
all rails within two rows of it, and the generator could not repair those
bands. The tool messages are listed in ``tools/README.rst``, section 6.

2. Fix
======

The core grid keeps only the rails and the TopMetal1 straps (4 um wide,
80 um pitch, which are the block's supply pins). The Metal5 straps (2 um
wide, 30 um pitch) moved into a grid of their own over each memory, where no
rails run: they cross every Metal4 supply stripe of the memory (VDD!,
VDDARRAY!, VSS!), take vias down to it and join the TopMetal1 straps above.
Metal5 over the cell area is left to the signals, and it is the only
horizontal layer over the memories.

The grid stage checks both nets with the grid check and then, per memory
supply stripe, that at least one Metal4 to Metal5 via lands on it.

3. Figures
==========

The two grids compare as follows (stand-in netlist, then the real RTL).

==============================  =====================  ======================
Figure                          Metal5 in core grid    Metal5 over memories
==============================  =====================  ======================
rail bands cut off              86                     0
grid check VDD, VSS             not reached            all shapes connected
memory supply stripes fed       not reached            848 of 848
==============================  =====================  ======================

Static IR drop was not run; it is judged at sign-off on the routed layout.
