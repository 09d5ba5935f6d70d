.. ============================================================================
.. 30_change_release.rst: release 1.2 change on the new base, and sign-off
.. ============================================================================

================================================================
Run 30: the change of release 1.2 on the new base, and sign-off
================================================================

1. The patch
============

``scripts/eco_patch.py`` wrote the netlist patch from the base of run 29.
Its part for the counters and ``ID`` is that of run 26, gate for gate and
spare for spare, since the netlist, the spare cells and their places are
unchanged. The base's select reports show at least 0.153 ns of hold margin
at every corner, above the patch's 0.1 ns, so the patch adds no delay
chain, where on the first base it put two spare delay cells in front of
each history memory's select (run 27). The patch has 20 gates and 7 joins
(24 and 9 in run 27):

==========================  ==========  ==========
Spare master                Used        Placed
==========================  ==========  ==========
``sg13g2_inv_2``            8           78
``sg13g2_nand2_1``          5           78
``sg13g2_nand3_1``          3           39
``sg13g2_nand4_1``          2           39
``sg13g2_nor2_1``           2           78
others                      0           647
==========================  ==========  ==========

The metal-only route joined the 20 spare gates, moved 7 pins to new nets,
rerouted 57 nets and left no router or antenna violation and no cell
changed. The committed list equals the one that the base gives
(``make eco-patch-compare``).

2. Own checks on the changed layout
===================================

``make eco-own-checks`` and the base's own checks ran in the working
checkout on the layouts of runs 29 and 30. Every one passed:

=============================================  =======================  =======================
Figure                                         Base, run 29             Change, run 30
=============================================  =======================  =======================
Fill reading sessions passed                   12 of 12                 12 of 12
Setup, func, slow, filled and bare reading     +0.824, +0.909 ns        +0.822, +0.909 ns
Hold, fast, filled and bare reading            +0.097, +0.088 ns        +0.097, +0.090 ns
Worst data slew, slow, filled                  0.833 ns                 0.833 ns
Clock check, six reports                       pass                     pass
core_clk insertion, slow, filled               1.687 to 1.957 ns        1.687 to 1.957 ns
Select check reports passed                    12 of 12                 12 of 12
Select hold margin, worst                      +0.153 ns (fast, hist0)  +0.153 ns (fast, hist0)
Scan capture, wrong bits and memory words      0 and 0                  0 and 0
Tester budgets, three corners, both readings   6 of 6                   6 of 6
View check, twelve reports                     12 of 12, within 7.4 ps  12 of 12, within 7.4 ps
Patch nets, slow and fast                      n/a                      43 and 43, +0.885 ns
                                                                        setup, +0.244 ns hold
=============================================  =======================  =======================

The equivalence of the changed netlist with the patched RTL, the
four-state and clock gate checks on the patched copy, the inside test of
the counters (40 of 40, and 5 of 40 failing on the frozen RTL), the LEF
comparison with release 1.1 (464 pins, only antenna lines differ), the mask
XOR and every damaged-input demonstration passed. The mask XOR lists the
masks of run 27: Metal2 to Metal5 with their fill, and Via1 to Via4.

``scripts/budget_slack.tcl`` was run on the changed layout at three corners
on both readings for the integration notes. Its window for ``cfg_clk``
against ``core_clk`` in mode ``func`` is 0.195 ns early to 0.259 ns late at
the fast corner, where release 1.1 allowed 0.144 ns and 0.201 ns. In mode
``shift`` the tester budgets give 0.202 ns early and 0.199 ns late on the
changed layout, and 0.195 ns and 0.260 ns on the base.

3. Sign-off
===========

Both configurations ran whole with ``--record``, one after the other, with
signoff 1.6d, on the layouts that ``make`` builds from commit 8ad416c (the
base) and 625747e (the change, with its committed views):

============================  =======================  =======================
Figure                        Base                     Change
============================  =======================  =======================
Verdict                       SIGNOFF PASS, 30 passed  SIGNOFF PASS, 31 passed
Frozen check                  n/a                      7 of 7, 0 cells changed
Setup, func, slow corner      +0.909 ns                +0.909 ns
Hold, fast corner             +0.088 ns                +0.090 ns
Power, workload               41.85 mW (typical)       51.88 mW (fast, 1.32 V)
Static IR drop at that power  0.048% (0.58 mV)         0.049% (0.64 mV)
Clock latency                 1.764 ns                 1.764 ns
Skew at the port registers    0.269 ns                 0.268 ns
Placed cells                  42,359                   42,359
Wire length                   3.317 m                  3.322 m
DRC, LVS                      0, clean                 0, clean
============================  =======================  =======================

The frozen check compares the changed layout with the base DEF: base
layers, pins, pin order, outline, clock tree, TopVia1 and TopMetal1
unchanged, no cell added, removed, resized or moved, and 60 nets rerouted.
Both runs passed ``goals`` 3 of 3 (idle beats 0, grant wait 23, die
2,781,069 um2). ``29_signoff_summary.txt`` and ``30_signoff_summary.txt``
hold the lines that the two runs printed. Each run took about 29 minutes
in its DRC check alone, with the own checks running beside it.

Sign-off's extraction skips the fill again (pending row
``own:fill_parasitics``): its setup of the base, +0.909 ns, equals the
project's bare reading and not the filled one, +0.824 ns.

``signoff run signoff/rooibos_bdp_eco.toml --release`` at commit 576e4d1,
which holds the records of both runs, ended in SIGNOFF PASS in 16 minutes
in the working checkout, with 32 checks passed, lock, frozen and record (20
of 20) among them, and the kit's extra DRC rules left out, as the command
does for a release of over 10,000 cells (``30_release_summary.txt``).

4. Open
=======

* A clean clone of the release commit ran ``make signoff`` in run 31.
* The select stage judges on the placement estimate, and the final
  margins rest on the select check of the final layout (run 29).
