.. ============================================================================
.. 22_slew_limits_fill_eco.rst: transition limits and ECO rounds with fill
.. ============================================================================

=====================================================
Run 22: transition limits, and ECO rounds with fill
=====================================================

1. Run
======

The layout was rebuilt from the synthesis netlist of release 1.0, which did
not change, with the transition limits of ``constraints/limits.sdc``
(1.0 ns on data, 0.3 ns on clock nets), the clock tree bounded to sink
clusters of 120 um and wires of 600 um, the trees behind tie cells sized by
load, and three ECO rounds that each extract the layout with its fill drawn
as grounded wires. The die, the rows and all 462 pins equal those of release
1.0 in the DEF, and the LEF view differs only in its antenna areas.

The release 1.0 layout was rebuilt from commit a8cc2ba in a separate folder
and read with the same scripts, so that both columns below come from one
method. The readings are those of section 7 of the integration notes:
filled, with every fill shape drawn as a grounded wire, and bare, without
the fill, which is sign-off's own view of the layout. Timing is mode
``func`` in openroad (``scripts/fill_reading.tcl``).

=============================================  ================  ================
Figure, slow corner unless named               Release 1.0       Release 1.1
=============================================  ================  ================
Setup, filled reading                          +0.086 ns         +0.683 ns
Setup, bare reading                            +0.424 ns         +0.753 ns
Setup lost to the fill                         0.338 ns          0.070 ns
Hold, fast corner, lower of the two readings   +0.091 ns         +0.095 ns
Cell inputs over 1.0 ns, bare reading          832               0
Cell inputs over 1.0 ns, filled reading        988               0
Worst slew, bare reading                       2.080 ns          0.859 ns
Worst slew, filled reading                     2.233 ns          0.915 ns
Largest clock network slew, filled reading     not read          0.252 ns
Insertion delay, latest, filled reading        not read          1.891 ns
Skew over both trees, filled reading           not read          0.190 ns
=============================================  ================  ================

``make fill-reading`` passed all twelve sessions (two modes, three corners,
two readings) with no negative slack and no slew, capacitance or fanout over
its limit. A copy of the slow filled parasitics with 2.5 times the
capacitance failed it (``make fill-reading-damaged``).

2. Clock slews and the tree
===========================

With the limits alone, the filled reading showed clock pins at 0.589 ns: the
two capture clock gates of ring 2 hung on a leaf net whose other loads lay
below the history memory, and the router took that net 2.6 mm round the
macros. Buffers added by the ECO round at such loads fixed the slew but
moved their clocks, and setup at the slow corner fell from +0.591 ns to
+0.136 ns over three rounds, so that repair was dropped. The tree builder's
own bounds were tried instead, each through routing and the filled reading.

===========================================  ==================  =================  ==============
Tree settings                                Worst clock slew    Latest insertion   Route setup
===========================================  ==================  =================  ==============
clusters up to 8 sinks (release 1.0)         0.589 ns            not read           +0.781 ns
plus clusters within 120 um, wires 300 um    0.276 ns            3.198 ns           +0.831 ns
plus clusters within 120 um, no wire bound   0.435 ns            2.123 ns           +0.834 ns
plus clusters within 120 um, wires 600 um    0.252 ns            1.891 ns           +0.664 ns
===========================================  ==================  =================  ==============

The 300 um bound broke the insertion target of 2.7 ns, and without a wire
bound the upper levels of the ``core_clk`` tree crossed the memories again.
The 600 um bound meets both. Route setup is the router's own extraction
before the ECO rounds, and the insertion of the third row was read in
openroad's own extraction without fill.

3. Trees behind tie cells
=========================

A first sign-off run on this layout failed its electrical check with 16 pins
over 1.0 ns, the worst 1.34 ns at a reset pin, although the fill reading in
the layout tool's timer showed none. The pins belong to the trees of buffers
and inverters that carry a tie cell's level to the reset pins of registers
without a reset (1,472 cells). The layout tool's timer gives a cell whose
input is constant no output slew, so no repair saw them, and one of these nets
ran from above ring 2 to below the history memory with 0.385 pF on an
``sg13g2_buf_2``. ``flow/tie_nets.tcl`` now sizes each cell of these trees by
the capacitance that it drives, after the repairs of placement, global routing
and each ECO round (8 cells at routing and 10 in the first ECO round), and the
fill reading runs in openroad, whose timer sees them.

Repairing for wire length at placement instead (``-max_wire_length`` of
300 um and 200 um) added 3,211 and 5,847 buffers and took route setup to
+0.592 ns and +0.655 ns, and was not kept.

4. ECO rounds
=============

Each round draws the fill on a copy, extracts both readings at three corners
in openroad, and repairs in the layout tool on the filled reading for setup,
slew and load and on both for hold, with a setup aim of 0.45 ns and a hold
margin of 0.05 ns. The figures before each round are listed below in ns.

=====  =============  ===========  ============  ==========  ======  ==========  ==============
Round  Setup filled   Setup bare   Hold filled   Hold bare   Misses  Cells       Nets rerouted
                                   (fast)        (fast)              changed
=====  =============  ===========  ============  ==========  ======  ==========  ==============
1      +0.638         +0.748       +0.058        +0.041      64      385         702
2      +0.682         +0.750       +0.062        +0.059      14      69          127
3      +0.682         +0.752       +0.096        +0.095      4       32          62
=====  =============  ===========  ============  ==========  ======  ==========  ==============

Misses are slew and load violations, with the tie trees' weak cells. Every
round routed without a router violation or an antenna violation.

5. Where the fill costs
=======================

The worst setup endpoints of both readings were compared at the slow
corner. Over the 3,727 worst, the fill costs 0.09 ns at the median. The
worst path of the filled reading, from the stream's credit count to the
phase of context 15, loses 0.070 ns. The largest losses are on the memory
test read-back into ``bist_rdata`` (0.42 ns at ``bist_rdata[17]``, which
keeps +1.43 ns), the multiplier's sign pair and the context clock gate
enables, all with more than 1.4 ns left. The lag registers of the 24
contexts, which the configuration fan-out reaches and which led the filled
reading of release 1.0 behind an ``sg13g2_nand2_2`` on 453 fF, now lose at
most 0.24 ns and keep +1.07 ns, since the data limit put repeaters on that
fan-out. The setup aim of +0.42 ns in the grounded reading is met with
+0.683 ns, so no path was changed for the fill alone.

6. Own checks of the layout
===========================

The project's other checks of this layout are listed below. Each damaged
input named in the last column was run on this layout and failed as it
must, for its own reason.

==========================  ==========================================================  ====================================
Check                       Result                                                      Damaged input, result
==========================  ==========================================================  ====================================
``make scan-shift``         8 chains at each corner, every bit right, no check failed   (run 17)
``make scan-capture``       8,487 bits at each corner (8,343 chain bits and 144         ``scan_en`` fall 0.2 ns before the
                            outputs), 0 wrong, 0 unknown, 2,176 memory words right,     capture edge: 110 failed checks at
                            no timing check failed                                      SCE pins, 3,626 wrong bits; one
                                                                                        inverted expected bit: that bit
``make test-timing``        pass at three corners on both readings                      ``scan_en`` held by case analysis:
                                                                                        no timed path
``make check-views``        24 comparisons pass, smallest margin 13.2 ps                a late and an early arc of a
                                                                                        functional and a test model, each
                                                                                        failed as optimistic on its pin
``make check-clocks``       six sessions pass                                           the 300 um tree trial of section 2:
                                                                                        insertion 3.198 ns over 2.7 ns
``make power-corners``      six corners pass, 98.3% of pins from the dump               a dump without cell scopes, missing
                                                                                        parasitics (first layout of this
                                                                                        run)
==========================  ==========================================================  ====================================

The kit's density deck (``density.drc`` of the kit, in KLayout) ran on the
filled GDS in 360 s. Only TM2.c fails, which belongs to the chip: Activ
35.71%, GatPoly 23.91%, Metal1 to Metal5 36.19% to 47.61%, TopMetal1
37.29%.

The first capture run failed at the slow corner with 617 hold warnings in
the reference netlist alone. It had read the reference delays while the
typical session was still writing them, because two inner makes built the
same files. The trace now writes its files whole before renaming them, the
capture runs after the shift run, and a delay file that the simulator could
not read to the end fails the run.

7. Not done or open
===================

The filled reading is an extraction of the kit's rules on a copy with the
fill as grounded wires. Sign-off's own extraction still skips the fill, so
sign-off's slack is that of the bare reading. The first sign-off run with
the limits, the electrical failure above, and the partial runs of
sections 2 and 3 were run with ``--only`` into their own folders and were
not recorded.
