.. ============================================================================
.. 29_base_select_tree.rst: base laid out with timed selects and inverter tree
.. ============================================================================

====================================================================
Run 29: a base that keeps every release 1.1 target
====================================================================

1. Why the base was laid out again
==================================

The base of release 1.2 that runs 25 to 28 signed off failed two targets of
release 1.1. Its capture simulation differed from its reference in 206
bits, and the select check failed on both history memories (design review,
finding E2), because the flow gave the memories' test-port selects
(BIST_EN) no timing at all. Its view check failed by 0.5 ps on
``smp_valid``. The change of release 1.2 repaired E2 in metal, but the base
itself stayed short of its targets, and its insertion delay of 2.618 ns at
the slow corner stood 82 ps under the limit (run 28). The RTL, the netlist,
the floorplan, the spare cells and every stage up to detailed placement are
unchanged. The layout from the clock tree on was made again, in three
trials.

2. Trials
=========

**Selects timed in the clock tree stage.** ``flow/select_delay.tcl`` runs
after hold repair in the clock tree stage. For each memory port it takes the
latest hold requirement of the pins that the port's BIST_EN selects and the
earliest arrival at BIST_EN, in mode ``func`` at the slow and the fast
corner on the placement's wire estimate, and inserts delay cells
(``sg13g2_dlygate4sd3_1``) in front of the pin one at a time until the
margin is at least 0.2 ns. Mode ``shift`` times the same path, and in a
scene of the other mode the select's unconstrained path came out with the
fast corner's delays at the slow corner, so that mode is left out. On the
first trial the select check passed 12 of 12 and the capture simulation
passed at three corners with 0 of 102,216 bits wrong. The clock check
failed at the slow corner::

    FAIL core_clk: insertion 2.715 ns over 2.7 at u_history.u_hist1.capture[0]$_DFF_P_/CLK

The tree was the same buffer tree as before, but the router took the net
from ``clkbuf_5_1__f_core_clk`` below the second history memory to
``clkbuf_leaf_15_core_clk`` just above it 1,625 um round the memory, where
the base of run 25 had 482 um.

**Tree cells named.** The tree builder keeps to one family of buffers unless
``-buf_list`` names its cells, so that every clock path has the same kind of
cells, at an estimated cost of 35% of the latency (run 28). The stage now
names the inverters and buffers of the kit. On the placed design the tree
builder then built 2,270 inverters and 466 buffers with a latency of 1.689
to 1.848 ns on estimated wires (``make cts-probe``). The routed tree passed
on insertion and skew, but one trunk of the gated ``u_diffmul`` clock, from
``clkbuf_5_8__f_u_diffmul__00002_`` in the gap between the history
memories to a leaf inverter above the third ring memory, was routed 2,131 um
for a half-perimeter of 541 um, west over the first history memory and
round the west end of the memory column::

    FAIL core_clk: slew 0.374 ns over the clock-path limit 0.300 at clkbuf_leaf_48_u_diffmul__00002_/A

Upsizing the driver to ``sg13g2_inv_16`` gave 0.319 ns. The memories close
Metal1 to Metal4 and no route crosses them from north to south (specification,
section 12.5), and the clock trunks were held to Metal3 to Metal5, so in the
column gaps only Metal4 ran upright for them and it was full. Run 25 had met
the same detour on another trunk of ``u_diffmul`` and moved a spare cluster
away from the gap's mouth.

**Clock trunks on Metal2 to Metal5.** Global routing of the second trial's
tree, without detailed routing, gave 0.460 ns at that pin with the trunks
on Metal3 to Metal5, and no clock pin over 0.256 ns with Metal2 allowed.
The route and ECO stages now give the clock nets the signal layers, Metal2
to Metal5. The third trial passed every own check of the base.

3. The base
===========

The table gives the base of runs 25 to 28 beside the new one, both on the
filled layout, from the project's own checks (``make backend``).

=============================================  =======================  =======================
Figure                                         Base of runs 25 to 28    New base, run 29
=============================================  =======================  =======================
Select check reports passed                    6 of 12                  12 of 12
Select hold margin, worst                      -0.559 ns (slow, hist1)  +0.153 ns (fast, hist0)
Select setup margin, worst                     +5.363 ns                +4.758 ns (slow, ring3 B)
Scan capture, wrong bits, three corners        206 of 102,216 each      0 of 102,216 each
Scan capture, wrong memory words               206 of 2,176             0 of 2,176
core_clk tree                                  2,508 buffers            2,270 inverters,
                                                                        466 buffers
core_clk insertion, slow, filled               2.359 to 2.618 ns        1.687 to 1.957 ns
Skew over both trees, slow                     0.260 ns                 0.270 ns
Capture registers minus memory pin, slow       -0.025 to 0.196 ns       0.037 to 0.177 ns
Largest clock-path slew, slow                  0.259 ns                 0.258 ns
Setup, func, slow, filled and bare reading     +0.655, +0.694 ns        +0.824, +0.909 ns
Hold, fast, filled and bare reading            +0.093, +0.092 ns        +0.097, +0.088 ns
Fill reading sessions passed                   12 of 12                 12 of 12
Tester budgets, scan shift                     pass                     pass
Delay cells in front of the selects            none                     9
=============================================  =======================  =======================

The select stage put one delay cell in front of the first history memory's
select, two in front of the second's, one in front of each select of the
second to fourth ring memories and none at the first ring memory, whose
margins at the placement estimate were 0.216 ns and 0.217 ns. The
inverter count is that of ``make clock-trace`` on the final layout.

4. The views
============

The view check's one miss, ``smp_valid`` 20.5 ps pessimistic for setup in
the slow late models, came from the model and not from the layout. The
port's first cell lies 633 um from its pin, beyond an antenna diode. The
block's timing puts that wire into the board driver's delay, and the check
takes the arrival at the first cell with the slew at the pin. The model was
written with no driver, from an ideal ramp at the pin through the whole
wire, so the wire was timed twice: the same block with an ideal ramp at the
port gave 3.3955 ns, the model 3.3956 ns and the block 3.416 ns. The hold
side was optimistic by 16.7 ps for the same reason.

``flow/views_lib.tcl`` now gives the data inputs' wires their extracted
capacitance but no resistance when it writes a model, as a chip that times
its driver into the pin capacitance reads them. On the layout of runs 25 to
28 all twelve view checks then passed, with ``smp_valid`` at +2.4 ps
(setup, slow) and -2.5 ps (hold, slow), and no other port moved by more than
0.8 ps. The pin capacitances, the clock-to-output tables and the clock tree
arcs are unchanged. The data inputs' ``max_transition`` in the models is now
the cells' 1.0 ns, since the wire no longer degrades the edge.

5. Open
=======

* The select stage judges on the placement estimate, and the final margins
  rest on the select check of the final layout.
* The change of release 1.2 is laid out again on this base (run 30).
