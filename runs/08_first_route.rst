.. ============================================================================
.. 08_first_route.rst: clock trees to GDS on the real RTL, load margin added
.. ============================================================================

===================================
Run: first routed layout
===================================

1. Design
=========

The run took the detailed placement of the real RTL (NUM_CONTEXTS = 16,
7,099 scan flops on 8 chains) through the clock trees, global and detailed
routing, filler cells and the GDS merge, with ``make backend`` on four
threads. The stages took about 1 minute (trees and repair), 4 minutes
(routing) and 30 seconds (fill, views and GDS). Timing in the stages is
read at both corners in both modes, on placement and global-route estimates
and at the end on extracted wires, with 12% more capacitance at the slow
corner and 12% less at the fast one.

2. Cause
========

A first sign-off run of the timing and layout checks on this layout failed
``electrical`` at the slow corner in both modes::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
      u_history.u_hist0.capture[23]$_DFF_P_/Q 327.9 fF (at most 300),
      u_history.u_hist0.capture[29]$_DFF_P_/Q 306.3 fF (at most 300)

The repairs had judged the loads on nominal wire capacitance, which the
sign-off slow corner raises by 12%.

3. Fix
======

Design repair in the clock tree and routing stages keeps 20% of every slew
and capacitance limit in hand. The next run passed ``electrical``, with
setup and hold as before.

4. Figures
==========

The table gives the worst slack of mode ``func`` after each step: setup at
the slow corner and hold at the fast one (``build/backend/reports``). TNS
was 0 at every step but for hold on global routes (-0.034 ns at the slow
corner, one macro input).

==========================  ==============  =============
Step                        Setup WS (ns)   Hold WS (ns)
==========================  ==============  =============
tree built and balanced     0.392           -0.174
tree repaired               0.894           0.100
global route                0.635           0.007
global route repaired       0.917           0.092
detailed route, extracted   0.763           0.025
sign-off (extracted)        0.887           0.027
==========================  ==============  =============

The global route ended with no edge over its tracks. Over the capacity that
the layer adjustments leave, 435 gcell edges exceeded it by 968 tracks in
all. The router left 0 violations and 0 antenna violations. The layout has
33,071 cells (708,244 um2, 56.3% with the macros) and 91,060 filler cells.

Sign-off (``--only`` with placement, macros, grid, antenna, routing,
parasitics, corners, slack, electrical and clocks) passed all ten checks::

    figures: ... setup_slack_ns=0.88708 hold_slack_ns=0.027125
    clock_latency_ns=2.0864 clock_skew_ns=0.2001 port_skew_ns=0.0686
    clock_slew_ps=132.511

The own clock check passed in both modes at all three corners. Mode
``func`` is given below (shift reads the same), in ns.

=======  ==========  ==================  ======  ==================  ======  =============
Corner   Clock       Latency range       Skew    cfg_clk range       Skew    Both trees
=======  ==========  ==================  ======  ==================  ======  =============
slow     core_clk    1.806 to 2.195      0.389   2.013 to 2.054      0.041   0.389
typical  core_clk    1.161 to 1.415      0.254   1.241 to 1.281      0.040   0.254
fast     core_clk    0.794 to 0.967      0.173   0.814 to 0.850      0.036   0.173
=======  ==========  ==================  ======  ==================  ======  =============

The memory clock pins are the earliest sinks of core_clk. Their capture
flops are clocked 0.18 to 0.33 ns after the pin, over the plan's local goal
of 0.2 ns. That offset lengthens the read path and shortens the hold into the
memories, which is the tightest hold, so it was kept. At the slow corner on
extracted wires the worst read path from a ring leaves 1.02 ns, from a
history memory 1.69 ns, and the paths to the ``bist_rdata`` ports 1.81 ns.

5. Not run
==========

DRC and LVS of the GDS, power and IR drop, and the function and logic
checks were not part of these runs.
