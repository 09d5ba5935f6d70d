.. ============================================================================
.. README.rst: table of the implementation runs of rooibos_bdp
.. ============================================================================

===============================
Rooibos-BDP implementation runs
===============================

1. Runs
=======

Each run that decided something has a record of its own in this folder. The
table below gives the stage that each run reached and its figures. Timing is
setup at the slow corner (1.08 V, 125 C) in mode ``func``, with ideal clocks,
5% OCV and the setup uncertainty, on wires estimated from the placement; hold
is read with ideal clocks before any hold repair. Overflow is the sum over
global-route gcell edges of the tracks used beyond the capacity that the
layer adjustments leave. No run has been routed yet, so there is no DRC
count. Area is the die.

========================  ==================  ========  ========  =========  ========  ===  =========
Run                       Stage reached       WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Die (mm2)
========================  ==================  ========  ========  =========  ========  ===  =========
``01_power_grid``         power grid          n/a       n/a       n/a        n/a       n/a  2.09
``02_checks_fail``        each check          n/a       n/a       n/a        n/a       n/a  2.58
``03_first_placement``    detailed placement  0.000     0.000     -0.651     729       n/a  2.58
``04_wider_column_gaps``  detailed placement  0.000     0.000     -0.606     4272      n/a  2.58
``05_early_signoff``      early sign-off      n/a       n/a       n/a        n/a       n/a  2.58
========================  ==================  ========  ========  =========  ========  ===  =========

WNS is 0 where every endpoint meets setup. The worst setup slack of run 03
is +0.474 ns after placement and +0.663 ns on global-route wires.

2. Reproducing
==============

``make`` rebuilds every result of run 03 from the checkout. Its reports are
in ``build/flow/reports``: ``floorplan.txt``, ``macros.txt``, ``pins.txt``,
``pdn.txt``, ``scan_chains.txt``, ``timing.txt``, ``density.txt``,
``congestion.txt``, ``check_floorplan.txt`` and ``placed.png``. The unit
counts of synthesis are in ``build/synth/unit_counts.txt``. The tools that
run each step are listed in ``tools/README.rst``.
