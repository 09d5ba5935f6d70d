.. ============================================================================
.. 26_metal_eco.rst: saturating counters and ID in metal only
.. ============================================================================

====================================================
Run 26: the release 1.2 change in metal only
====================================================

1. The patch
============

The change of release 1.2 (specification, section 14.3) is a patch in
``eco/`` to a copy of the RTL, model and bench. ``scripts/eco_patch.py``
simulated the base netlist on random vectors and found, for each counter,
the incrementer's carry into bit 31 (the AND of bits 30 to 0) and the
register's clear term, and for ``ID`` one net that is the decode of a read
of word 0x000 out of reset. Each counter's clock gate enable becomes
``enable & ~(carry & count[31] & ~clear)``, which takes a NAND3, a NAND2 and
an inverter, and one more inverter where the clear term exists only in the
other polarity. Read data bit 0 loses the decode and bit 1 gains it, with
two gates each. The patch takes 20 spare gates of four clusters:

=====================  ====================  ====================================================
Group                  Cluster               Gates
=====================  ====================  ====================================================
counters 0 and 1       ``spare_06``          NAND3, NAND4 with one input tied high, two NAND2,
                                             two inverters
counter 2              ``spare_14``          two inverters, NAND3, NAND2
counters 3 and 4       ``spare_07``          NAND3, NAND4 with one input tied high, two NAND2,
                                             two inverters
``ID``                 ``spare_05``          two inverters, two NOR2
=====================  ====================  ====================================================

The list of gates, cuts and joins is ``eco/netlist_patch.txt``, which the
script writes from the base and ``make eco-patch-compare`` holds to the
committed copy. It leaves 682 of the 702 spare gates and diodes unused,
among them every multiplexer, XOR gate, delay cell and buffer, and all 31
spare registers; two of the 39 diodes later hold tie nets that the patch
emptied (section 2).

2. Trials
=========

**One spare at a time.** The first patch took for each gate the nearest
free spare of its kind. Counter 3's NAND3 then stood in one cluster and its
NAND2 and inverter in another, 450 um apart, and the NAND3 drove 61 fF with
a 0.863 ns edge. The enable path, which now runs through the carry chain
(8.70 ns at the slow corner), failed::

    u_counters.g_counter[3].u_gate_counter.u_cell/GATE (sg13g2_slgcp_1)   10.06   10.10   -0.05 (VIOLATED)

**One cluster a group.** Each group of gates now goes to the one cluster
nearest the pins that it joins. Setup came to +0.761 ns in the filled
reading, but a cluster holds one NAND3, so the five counters took five
clusters, and the clear term of counter 3 ran 480 um into its cluster::

    func   slow     filled  setup   0.761 ... worst_slew 1.033 spare_15_nand30/C over_1ns 3 FAIL

**A NAND4 with an input tied high.** A NAND3 of a group may now be a NAND4
with its spare input on the cluster's tie-high net, so two counters share a
cluster, and the farthest input wire of the patch is 327 um.

**Tie cells left without a connection.** The patch takes every pin of one
tie-low net in each of two clusters. The route took those two nets off
their tie cells, and a whole sign-off run of that layout ended in SIGNOFF
PASS (31 passed), but its frozen check counted the two unconnected tie
cells as removed::

    figures: cells_added=0 cells_removed=2 cells_resized=0 cells_moved=0

Such a tie net now keeps its tie cell connected through the cluster's
antenna diode, taken from another tie net of the cluster (two diodes), and
the frozen check counts no cell added, removed, resized or moved.

3. The changed layout
=====================

``flow/eco_metal.tcl`` joined the 20 spare gates, moved 7 pins of the
base to new nets and moved the antenna diodes of two clusters to the tie
nets that the patch had emptied. It took up and routed again the wires of
57 nets (the 20 new ones, the base nets that gained or lost a pin, and the
tie nets of the used spares). The router reported no violation and
``check_antennas`` none, so no diode was needed for antennas. The fill
stage then drew the metal fill again.

=============================================  ==================  ==================
Figure                                         Base, run 25        Release 1.2
=============================================  ==================  ==================
Cells added, removed, resized, moved           n/a                 0, 0, 0, 0
Nets rerouted (sign-off's frozen check)        n/a                 58
Setup, func, slow, filled and bare reading     +0.655, +0.694 ns   +0.655, +0.694 ns
Hold, fast, filled and bare reading            +0.093, +0.092 ns   +0.093, +0.092 ns
Worst data slew, slow, filled                  0.854 ns            0.854 ns
Insertion delay, slow, filled                  2.359 to 2.618 ns   2.359 to 2.618 ns
Capture registers minus memory clock pin       -0.025 to 0.196 ns  -0.025 to 0.196 ns
Worst setup and hold slack through the patch   n/a                 +0.919 ns (slow), +0.249 ns (fast)
Wire of the 20 new nets                        n/a                 1,307 um, at most 251 um a net
Longest base net that gained a pin             n/a                 327 um (``u_regs._0525_``)
Fill reading sessions passed                   12 of 12            12 of 12
Tester budgets, scan shift                     pass, pass          pass, pass
Scan capture                                   FAIL, 206 bits      FAIL, 206 bits
=============================================  ==================  ==================

The patch nets' report (``make eco-nets``) lists each of the 43 nets that
the patch creates or joins a pin to with its length, driver and slack. The
changed netlist is equivalent to the patched RTL synthesized as the
reference (equivalence check, scan outputs off, ``scan_en`` at 0). The inside test
of the counters passed its 40 cases on the patched copy and failed exactly
the five cases of events at all ones on the frozen RTL. The four-state and
clock gate checks passed on the patched copy, and the patched bench passed
its 12 runs under sign-off. The capture simulation fails as the base's does
(run 25), with the same 206 bits.

4. Masks
========

``make mask-xor`` compares the base GDS with the changed one layer by
layer::

    mask xor: PASS, changed masks: Metal2.drawing 10/0, Metal2.filler 10/22, Via1.drawing 19/0,
    Via2.drawing 29/0, Metal3.drawing 30/0, Metal3.filler 30/22, Via3.drawing 49/0,
    Metal4.drawing 50/0, Metal4.filler 50/22, Via4.drawing 66/0, Metal5.drawing 67/0,
    Metal5.filler 67/22

Activ, GatPoly, the implants, the wells, Cont, their fill, Metal1,
TopMetal1 and TopVia1 are unchanged. The same script failed on a copy of
the base GDS with one inverter moved by a site (Activ, GatPoly, Cont and
pSD changed, ``make mask-xor-damaged``).

5. Sign-off
===========

``signoff run signoff/rooibos_bdp_eco.toml --record`` on the changed
layout, with signoff 1.6d, ended in SIGNOFF PASS: 31 checks passed,
``goals`` 3 of 3, and levels, faults and record not applicable (18 figures
written to ``runs/signoff.csv``). The lines it printed are in
``runs/26_signoff_summary.txt``. The configuration includes the same locked
limits as the base, its own design description and the resynthesized
patched RTL as the synthesis reference, and a frozen table against the
base DEF. Its power check runs at the fast corner, the one of the highest
workload power.

====================================  =============================================
Figure                                Value
====================================  =============================================
Frozen check                          7 of 7: base layers, pins, pin order, outline,
                                      clock tree, TopVia1 and TopMetal1 unchanged
Cells added, removed, resized, moved  0, 0, 0, 0
Nets rerouted                         58
Setup, func, slow corner              +0.694 ns
Hold, fast corner                     +0.092 ns
Power, workload, fast corner 1.32 V   52.96 mW
Static IR drop at that power          0.066% (0.87 mV) on VDD, 0.042% on VSS
Mutants caught                        96.7% and 95.0% (control)
DRC (862 rules), LVS                  0, clean
====================================  =============================================

``signoff run signoff/rooibos_bdp_eco.toml --release`` at commit b3687b7
ended in SIGNOFF PASS with 32 checks passed, lock, frozen and record (20 of
20) among them, and the kit's extra DRC rules left out, as the command does
for a release of over 10,000 cells (``runs/26_release_summary.txt``).

6. Open
=======

* The capture simulation fails as the base's does (run 25, section 4).
* ``make check-views`` fails on the same arc as the base's, by 0.5 ps.
* ``make power-corners`` was not run on this layout.
