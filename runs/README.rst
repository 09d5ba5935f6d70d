.. ============================================================================
.. README.rst: table of the implementation runs of rooibos_bdp
.. ============================================================================

===============================
Rooibos-BDP implementation runs
===============================

1. Runs
=======

Each run that decided something has a record of its own in this folder. The
table below gives the stage that each run reached and its figures. Up to
placement, timing is setup at the slow corner (1.08 V, 125 C) in mode
``func``, with ideal clocks, 5% OCV and the setup uncertainty, on wires
estimated from the placement, and hold is read before any hold repair. For
routed runs, timing is read on extracted wires with the clock trees built:
setup at the slow corner and hold at the fast corner (1.32 V, -40 C), from
sign-off where it ran and from the flow's own report otherwise. Overflow is
the sum over global-route gcell edges of the tracks used beyond the capacity
that the layer adjustments leave. No routed run had an edge over its real
track count. DRC is sign-off's count where it ran, else the router's. Area is
the die. Runs 01 to 10 were made with ``NUM_CONTEXTS`` = 16, runs 11 to 36
with 24. The DRC count of runs 16 and 18 counts density rules only, and the
one failure of run 18 is TM2.c, which belongs to the chip. The slacks of runs
18 and 22 are those of the pessimistic reading, with the fill drawn as
grounded metal, and run 22's hold is the lower of its two readings.

============================  ==================  ========  ========  =========  ========  ===  =========
Run                           Stage reached       WS (ns)   TNS (ns)  Hold (ns)  Overflow  DRC  Die (mm2)
============================  ==================  ========  ========  =========  ========  ===  =========
``01_power_grid``             power grid          n/a       n/a       n/a        n/a       n/a  2.09
``02_checks_fail``            each check          n/a       n/a       n/a        n/a       n/a  2.58
``03_first_placement``        detailed placement  0.474     0.000     -0.651     729       n/a  2.58
``04_wider_column_gaps``      detailed placement  0.472     0.000     -0.606     4272      n/a  2.58
``05_early_signoff``          early sign-off      n/a       n/a       n/a        n/a       n/a  2.58
``06_clock_tree_root``        clock tree          n/a       n/a       n/a        n/a       n/a  2.58
``07_clock_balance``          clock tree          n/a       n/a       n/a        n/a       n/a  2.58
``08_first_route``            GDS, sign-off part  0.887     0.000     0.027      968       0    2.58
``09_own_checks``             own checks          n/a       n/a       n/a        n/a       n/a  2.58
``10_eco_trial``              ECO round (trial)   1.010     0.000     0.087      n/a       0    2.58
``11_whole_signoff``          whole sign-off      0.636     0.000     0.032      887       0    2.78
``12_memory_clock_buffers``   GDS (rejected)      0.517     0.000     0.031      773       0    2.78
``13_gate_check``             own check           n/a       n/a       n/a        n/a       n/a  n/a
``14_skew_bound``             GDS                 0.731     0.000     0.018      716       0    2.78
``15_recorded_signoff``       whole sign-off      0.424     0.000     0.091      667       0    2.78
``16_density_probe``          density rules       n/a       n/a       n/a        n/a       12   2.78
``17_scan_shift``             own check           n/a       n/a       n/a        n/a       n/a  2.78
``18_fill_probe``             density, fill       0.086     0.000     0.092      n/a       1    2.78
``19_worst_paths``            report              0.424     0.000     0.091      n/a       n/a  2.78
``20_views``                  hand-off views      n/a       n/a       n/a        n/a       n/a  2.78
``21_release_signoff``        whole sign-off      0.424     0.000     0.091      667       0    2.78
``22_slew_limits_fill_eco``   ECO rounds, fill    0.683     0.000     0.095      1117      0    2.78
``23_release_signoff``        whole sign-off      0.753     0.000     0.095      1117      0    2.78
``24_retry_and_capture``      sign-off part       0.753     0.000     0.095      1117      n/a  2.78
``25_spare_cells_base``       whole sign-off      0.694     0.000     0.092      913       0    2.78
``26_metal_eco``              whole sign-off      0.694     0.000     0.092      n/a       0    2.78
``27_select_repair``          whole sign-off      0.694     0.000     0.091      n/a       0    2.78
``28_release_checks``         whole sign-off      0.694     0.000     0.091      n/a       0    2.78
``29_base_select_tree``       whole sign-off      0.909     0.000     0.088      1217      0    2.78
``30_change_release``         whole sign-off      0.909     0.000     0.090      n/a       0    2.78
``31_clean_clone``            whole sign-off      0.909     0.000     0.090      n/a       0    2.78
``32_compact_floorplan``      global route        0.154     0.000     n/a        555       n/a  2.28
``33_compact_layout``         whole sign-off      0.698     0.000     0.087      930       0    2.28
``34_compact_clean_clone``    whole sign-off      0.698     0.000     0.087      930       0    2.28
``35_release_1_3_clone``      whole sign-off      0.698     0.000     0.087      930       0    2.28
``36_release_1_4``            whole sign-off      0.949     0.000     0.100      883       0    2.78
============================  ==================  ========  ========  =========  ========  ===  =========

WS is the worst setup slack, and TNS the total of the negative setup
slacks, so a TNS of 0 means that every endpoint meets setup. Runs 03 and 04
give the slack after detailed placement (+0.663 ns and +0.684 ns on
global-route wires), runs 12 and 14 the flow's routed timing on extracted
wires, and run 10 the figure after the trial repair round (+0.887 ns
before it).

Runs 32 to 34 are the compact derivative of release 1.3, whose die is
smaller: run 32 gives its chosen floorplan at global route before the
clock tree (each candidate is in the record), run 33 its layout and run 34
its sign-off from a clean clone. Run 35 is ``make signoff`` from a clean
clone of release 1.3, which built and signed off release 1.2's base and
change and the derivative in one run; its row gives the derivative's
figures, and those of the base and the change equal runs 29 and 30's.

Run 36 is release 1.4, in which both layouts are laid out anew from one
RTL. Its row gives the delivered block. The derivative's figures are setup
+0.638 ns, hold +0.099 ns, overflow 1487, DRC 0 and a die of 2.29 mm2.

``signoff.csv`` holds the main figures of run 36 under the names
``rooibos_bdp`` (the delivered block) and ``rooibos_bdp-compact`` (the
derivative), and of run 30 under ``rooibos_bdp_eco`` (release 1.2's changed
layout, whose configuration is no longer part of ``make``).
``36_signoff_summary.txt`` holds the lines that run 36's sign-off runs
printed, and the files of the earlier runs those of their runs. The
sign-off command wrote the figures with ``--record``, and each later whole
run of a configuration is held within 2% of its own.

2. Reproducing
==============

``make`` rebuilds every result of run 36 from the checkout, the hand-off
views of both layouts included, and ``make signoff`` adds every own check
on both layouts and both whole sign-off runs. ``make power-corners`` and
``make compact-power-corners`` give the power figures of each layout at
every corner of the kit. The placement reports are in ``build/flow/reports``:
``floorplan.txt``, ``macros.txt``, ``pins.txt``, ``pdn.txt``,
``scan_chains.txt``, ``timing.txt``, ``density.txt``, ``congestion.txt``,
``check_floorplan.txt`` and ``placed.png``. The unit counts of synthesis are
in ``build/synth/unit_counts.txt``. The tools that run each step are listed in
``tools/README.rst``.
