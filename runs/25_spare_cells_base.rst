.. ============================================================================
.. 25_spare_cells_base.rst: base layout with spare cell clusters
.. ============================================================================

=================================================
Run 25: the base layout with spare cell clusters
=================================================

1. What was built
=================

The netlist of release 1.1 was laid out again with spare cell clusters
(specification, section 14). ``flow/spares.tcl`` places them after the
power grid and before global placement, on a 9 x 6 grid at a pitch of
224 um, each cluster over two rows and fixed. Every stage sets the spare
gates and their tie nets as not to be touched and checks on loading that
every spare keeps its master, place and status. Four trials led to the
layout that was signed off.

2. Trials
=========

**A cluster at the mouth of the history channel.** The first trial placed
40 clusters. One of them, at x = 998 um below the gap between the two
history memories, stood in the block's most crowded gcells (run 04 found
the worst overflow near x = 1010, y = 340 um): 28 congested gcells with 138
tracks of overflow lay within 20 um of it, and no other cluster had any. A
``core_clk`` tree net of ``u_diffmul`` then detoured round the west end of
the history row, and the clock check failed::

    FAIL core_clk: slew 0.413 ns over the clock-path limit 0.300 at clkbuf_4_4__f_u_diffmul__00004_/A

The stage now keeps clusters 40 um from the soft blockages over the
channels between macros, which leaves 39 clusters.

**A register in every cluster.** With 39 registers on the ``core_clk``
tree, every own check passed except that the capture registers of the
second history memory came 0.238 to 0.319 ns after its clock pin at the slow
corner, over the 0.2 ns goal, with the insertion delay at up to 2.683 ns
(limit 2.7) and the skew at 0.322 ns, against 1.891 and 0.190 ns in release
1.1. A whole sign-off run of that layout ended in SIGNOFF PASS (30 passed,
setup +0.960 ns, hold +0.091 ns, power 42.54 mW). The tree builder was run
three times on the placed database with a placement estimate of the wires:

=====================================================  =====================
Spare registers on the tree                            Mean insertion delay
=====================================================  =====================
all 39                                                 2.49 ns
none                                                   2.10 ns
all but the 8 in the strips outside the channel        2.13 ns
=====================================================  =====================

The tree is balanced to its farthest sink, and the eight clusters in the
west and east strips outside the channel lie far from the design's
registers. They now hold no register and no tie-high cell.

**A tighter slew target in the ECO rounds.** With 31 registers the clock
checks passed, but the fill reading failed on one pin::

    func   slow     filled  setup   0.643 ... worst_slew 1.032 rebuffer22/A over_1ns 1 FAIL

The net runs 1.6 mm from the top of the channel round the memories into
the south band. The layout tool, which makes the ECO rounds, read 0.797 ns
at that pin on the same parasitics, so no round repaired it. Holding every data net
to 0.75 ns in the rounds bought 255 repairs in the first round, took setup
in the filled reading to -0.271 ns before the third round, and left a new
buffer input at 1.279 ns. That change was taken back.

**Drivers upsized on openroad's reading.** Each round now lists, with
``scripts/slew_pins.tcl`` on its filled slow extraction, the cell inputs
that openroad reads over 0.9 ns, and upsizes each listed buffer or inverter
by one step. The first round upsized 34 drivers, the second 1 (two more
were already at the largest size), and the third found none and left the
layout as it was.

3. The base
===========

The base was built by ``make`` at commit dddb919 (no layout stage has
changed since) and checked by the project's own scripts. The table gives
its figures beside those of release 1.1 (runs 22 and 23).

====================================================  ==================  ==================
Figure                                                Release 1.1         Base, run 25
====================================================  ==================  ==================
Spare clusters, registers, area                       none                39, 31, 10,614 um2
Utilization at floorplan                              0.5292              0.5331
Flip-flops on the chains                              8,343               8,374
Setup, func, slow, filled and bare reading            +0.683, +0.753 ns   +0.655, +0.694 ns
Hold, fast, filled and bare reading                   +0.096, +0.095 ns   +0.093, +0.092 ns
Worst data slew, slow, filled                         0.915 ns            0.854 ns
Insertion delay, slow, filled                         1.702 to 1.891 ns   2.359 to 2.618 ns
Skew over both trees, slow                            0.190 ns            0.260 ns
Worst clock-path slew, slow                           0.252 ns            0.259 ns
Capture registers minus memory clock pin, slow        -0.011 to 0.171 ns  -0.025 to 0.196 ns
Fill reading sessions passed                          12 of 12            12 of 12
Tester budgets of mode shift                          6 of 6              6 of 6
Scan shift, three corners                             pass                pass
Scan capture, three corners                           pass (6 patterns)   FAIL (12 patterns)
LEF against release 1.1, antenna lines aside          equal               equal
====================================================  ==================  ==================

The floorplan check passed all 25 rules, its spare rule included, and
failed that rule on a copy of the placed DEF with one spare cell freed and
one spare input untied (``make check-floorplan-damaged``). The netlist
after scan stitching is equivalent to the RTL (equivalence check,
``scan_en`` at 0; the 31 spare registers only load the chains). The LEF
comparison failed on a copy with one pin shape moved by a site
(``make lef-compare-damaged``).

The insertion delay is 0.73 ns above release 1.1's and 82 ps under the
limit. The spare registers account for about 0.15 ns of it at placement
(2.25 ns mean with none of them on the tree, 2.40 ns with the 31); the rest
was not traced further.

4. Capture simulation
=====================

The capture simulation fails at all three corners in the same way::

    pattern 0: no reset, 8374 bits compared, 33 wrong, 0 unknown, ...
    memory words: 2176 compared, 206 wrong, 0 unknown, 0 skipped after collisions (8213 ring accesses, 0 collisions)
    total: 102216 bits compared, 206 wrong, 0 unknown, 12050 changed by the capture

The wrong bits are all in the capture registers of the second history
memory (chain 3, bits 635 onwards), from the first capture edge on. The
reference is the same netlist with 2 ns from clock to Q in every flop and
no other delay. Three probes were run:

* A reference at the typical corner's delays against the slow corner: 0
  wrong bits and 0 wrong memory words in the first pattern.
* A reference with 2 ns in every flop and 10 ps in every other cell: the
  same wrong bits as before.
* Release 1.1's layout with the same bench and 12 patterns: 0 wrong.

The three timed corners therefore agree with each other, and the scan
shift, the fill reading and sign-off find no timing fault, but the layout
with spare cells behaves differently from its no-delay reference, and
release 1.1's did not. A dump of the second history memory's pins shows
its data inputs differing between the two copies from the first capture
edge on. The cause was not found, and ``own:scan_capture`` stands in
``signoff/pending`` with these figures.

5. Sign-off
===========

``signoff run signoff/rooibos_bdp.toml --record`` on the base, with signoff
1.6d, ended in SIGNOFF PASS: 30 checks passed, ``goals`` 3 of 3, and
frozen, levels and faults not applicable (the record wrote 18 figures to
``runs/signoff.csv``). The lines it printed are in
``runs/25_signoff_summary.txt``. Its figures:

====================================  ==========================================
Figure                                Value
====================================  ==========================================
Setup, func, slow corner              +0.694 ns (the bare reading's +0.694 ns)
Hold, fast corner                     +0.092 ns
Power, workload, typical corner       42.72 mW (41.97 mW in release 1.1)
Static IR drop                        0.064% (0.77 mV) on VDD, 0.044% on VSS
Mutants caught                        96.7% and 95.0% (control)
DRC, kit deck (862 rules)             0
Routing                               0 opens, 0 shorts, 0 violations
Synthesized cells                     28,724
====================================  ==========================================

Its slack equals the bare reading, not the filled one, as in runs 23 and 24,
so ``own:fill_parasitics`` stays in ``signoff/pending``. The first base of
section 2 gave the same result: +0.960 ns, against +0.960 ns bare and
+0.944 ns filled.

6. Open
=======

* The capture simulation fails (section 4).
* ``make check-views`` fails by 0.5 ps: the slow late models of both modes
  read the setup of ``smp_valid`` 20.5 ps more pessimistic than the block,
  against a tolerance of 20 ps. Every other arc of the twelve models is
  within it.
* ``make power-corners`` was not run on this layout.
