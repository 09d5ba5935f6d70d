.. ============================================================================
.. 36_release_1_4.rst: both layouts laid out anew from one RTL
.. ============================================================================

==================================================
Run 36: release 1.4, both layouts from one RTL
==================================================

1. Cause
========

Two faults applied to every layout of releases 1.2 and 1.3 (design review,
findings E3 and V1). The peak stage formed a detection's hold-off from
``BURST_LEN`` at the decision edge, and the claim read the register again
one edge later for the window, so a ``BURST_LEN`` write that the register
took at the decision edge gave the packet one length and the hold-off the
other. The standalone bench ``tests/settings_edge`` sweeps the write over
the edges round a decision on a carrier that triggers on every armed
sample, and on the RTL before the change it fails at exactly one edge in
each direction::

    SETTINGS EDGE ERROR at core edge 5717: carrier 5 sequence 34 mark 345: window length L' 12 does not match the hold-off, next mark m+4, expected m+13
    SETTINGS EDGE ERROR at core edge 6133: carrier 5 sequence 36 mark 362: window length L' 3 does not match the hold-off, next mark m+13, expected m+4

The peak stage now registers ``PRETRIG`` and ``BURST_LEN`` beside the mark
at the decision, and the claim and readout take these copies. The same
bench passes on the changed RTL (99 packets, 98 pairs of window and
hold-off, 48 writes, both outcomes in each direction). The change adds 19
registers and needs a new netlist, so the delivered block can no longer be
release 1.2's base with a change in metal. Both layouts were laid out anew
from ``rtl/``, which now also holds release 1.2's counter change.

The LEF views obstructed Metal1 to Metal5 only, while the fill stage puts
TopMetal1 fill between the supply straps. The LEF writer now obstructs
TopMetal1 over the whole outline but the strap pins, and the new check
``scripts/lef_gds_layer.py`` holds the LEF to the GDS on that layer. It
fails release 1.2's LEF on the new GDS::

    FAIL  cover    TopMetal1.filler 126/22: 15311 shapes, 765550.00 um2; 765550.00 um2 in 15311 pieces outside the LEF's pins and obstructions

The grant wait of the sustained workload is now also counted at the
arbiter by a monitor bound into the local bench runs (finding V2).

2. Delivered block
==================

The delivered block keeps release 1.2's outline, 4200 sites by 356 rows,
so that it replaces that release in place. A first floorplan sized from the
new netlist came out three sites wider, and its route left 26 violations on
TopVia1 of VSS where the straps no longer met their pitch; with the fixed
outline there are none. The pin placer kept release 1.2's sides and order
but not its positions, so ``flow/pins_exact.tcl`` now places every signal
pin at the position, layer and size that release 1.2's LEF gives, and
``make lef-compare`` finds outline, pins and the obstructions of Metal1 to
Metal5 equal to release 1.2's, with only the antenna lines and the new
TopMetal1 obstructions different.

The first layout, with release 1.2's clock tree bound of 0.15 ns, routed
clean and met timing, but the clock check failed at the slow corner with
the fill::

    FAIL core_clk: slew 0.303 ns over the clock-path limit 0.300 at clkbuf_3_0_0_core_clk/A
    u_ring.u_ring2.u_macro                   A        32     0.168     0.219 over goal

These are the two misses of the derivative's first layouts (run 33), and
the same two settings mend them: a tree bound of 0.10 ns and an ECO round
that upsizes a clock net's driver above 0.27 ns. Both moved from
``flow/compact.tcl`` into the common settings. The derivative, which had
them already, was rebuilt with the moved settings and its filled DEF is
equal to the one before byte for byte.

The table below compares the two layouts of the delivered block, slow
corner with the fill unless named.

======================================  ======================  ======================
Figure                                  First (bound 0.15 ns)   Kept (bound 0.10 ns)
======================================  ======================  ======================
Tree cells                              2,802                   2,768
Setup, ``func``, filled / bare          +0.702 / +0.824 ns      +0.812 / +0.949 ns
Hold, fast, filled / bare               +0.095 / +0.094 ns      +0.099 / +0.093 ns
core_clk insertion                      2.125 to 2.406 ns       1.820 to 2.059 ns
Skew over both trees                    0.281 ns                0.239 ns
Largest clock slew                      0.303 ns (fail)         0.266 ns
Capture minus memory pin, worst port    0.219 ns (ring2 A)      0.202 ns (hist1 A)
Clock check                             FAIL                    PASS
======================================  ======================  ======================

The capture registers of hist1's port A stay 2 ps over the local goal of
0.2 ns (finding R9). That figure is a goal and not a limit, and no third
layout was made for it.

3. Compact derivative
=====================

The derivative's core is sized from the new netlist at 65%: 3806 sites by
322 rows (1826.88 um by 1217.16 um, utilization 0.6504 with its 28 spare
clusters) and a die of 2,285,380 um2 against the bound of 2,310,000 um2.
Its pins keep release 1.2's sides, layers and order. The first layout was
kept: router violations 0, setup at the slow corner +0.462 ns with the fill
(aim +0.42 ns) and +0.638 ns bare, hold at the fast corner +0.106 ns in
both readings, and every own check passes.

4. Own checks
=============

Every own check passed on both layouts, and every ``-damaged`` case failed
as it must.

=========================================  ==========================  ==========================
Check                                      Delivered block             Compact derivative
=========================================  ==========================  ==========================
Floorplan check                            25 of 25, 0.5340            25 of 25, 0.6504
Fill reading                               12 of 12                    12 of 12
Clock check                                6 of 6                      6 of 6
Select check                               12 of 12, hold +0.080 ns    12 of 12, hold +0.126 ns
Scan shift, three corners                  pass                        pass
Scan capture, three corners                0 of 102,444 bits wrong     0 of 102,408 bits wrong
Tester budgets                             6 of 6                      6 of 6
View check                                 12 of 12, within 8.9 ps     12 of 12, within 7.3 ps
LEF against GDS on TopMetal1               pass, 0 um2 outside         pass, 0 um2 outside
LEF against release 1.2's                  equal, 464 pins             n/a
Pin order against release 1.2's            n/a                         pass, 462 pins
Density, kit's deck                        pass, Metal2 35.77%         pass, Metal2 38.43%
Strict antenna reading                     0 markers                   0 markers
Equivalence with the RTL                   equivalent                  equivalent
=========================================  ==========================  ==========================

The RTL-level checks ran once for both: four-state reset pass, clock gates
245 of 245 in 12 runs, grant waits 23 at most (context 0) against 23 with
the port figure's bounds 23 to 39, settings test as above, counters inside
test 40 of 40.

5. Sign-off
===========

Both whole sign-off runs with ``--record`` ended in SIGNOFF PASS, each
with 30 checks passed, ``goals`` 3 of 3 (the die area among them) and lock
3 of 3. ``36_signoff_summary.txt`` holds the lines that they printed.

=======================================  ======================  ======================
Figure (sign-off)                        Delivered block         Compact derivative
=======================================  ======================  ======================
Setup, ``func``, slow                    +0.949 ns               +0.638 ns
Hold, fast                               +0.100 ns               +0.099 ns
Die                                      2,781,069 um2           2,285,380 um2
Cell area                                850,475 um2             853,440 um2
Wire length                              3.285 m                 3.184 m
Power, workload, fast 1.32 V             51.99 mW                52.82 mW
Static IR drop, worst rail               0.043% (VDD, 0.57 mV)   0.068% (VDD, 0.90 mV)
Mutants caught, all and control          96.7%, 95.0%            96.7%, 95.0%
Cells counted at synthesis               28,828                  28,828
=======================================  ======================  ======================

``signoff run CONFIG --release`` at commit 829632d in the working checkout,
with every file of the release committed, ended in SIGNOFF PASS on both
layouts, with 31 checks passed each, lock 3 of 3 and record 20 of 20 among
them, and the kit's extra DRC rules left out as the command does for a
release of over 10,000 cells. ``36_release_summary.txt`` holds the lines
that they printed.

Sign-off's setup equals the project's bare reading on both layouts and not
the filled one (+0.812 and +0.462 ns), so the pending row
``own:fill_parasitics`` stays, and the fill reading stands in. Mutants 31
and 111 survive as before, and the gate check fails on both.

6. Clean clone
==============

A clean clone of commit 55c88da, whose layout files equal the release
commit's, started ``make signoff`` from an empty build folder. It was
stopped after 47 minutes, in the delivered block's own checks, because run
in one make it would not have ended before the session had to land. The
same targets were then run in that clone in two makes side by side: every
own check of ``make signoff`` on the delivered block, and the derivative's
``make compact`` checks (``all check-views check-floorplan-damaged density
antenna-strict lef-gds-layer``). The two whole sign-off runs followed one
after the other, each with the clone's plain ``signoff run CONFIG``, and
beside the second the derivative's remaining checks (``pin-order
pin-order-damaged floorplan-targets-damaged compact-power-corners
cell-area``). About 2 h 20 min in all.

* Every own check passed on both layouts, and every ``-damaged`` case failed
  as it must. All three makes exited 0.
* The delivered block's netlist and both filled DEF files equal the working
  checkout's byte for byte, and all 26 view files equal the committed
  copies. The derivative's power at every corner equals the working
  checkout's.
* Both sign-off runs ended in SIGNOFF PASS with 30 checks passed, ``goals``
  3 of 3 and record 20 of 20 (lock not applicable, because the clone lies
  outside the folder of the locked limits), with the figures of section 5.

7. Not done
===========

* No single ``make signoff`` ran to its end in a clean clone. Its targets
  ran there in three makes and two sign-off runs (section 6).
* The capture registers of hist1's port A stay 2 ps over the local goal of
  0.2 ns on the delivered block.
* ``make settings-edge`` sweeps ``BURST_LEN`` alone, and no test sweeps a
  ``PRETRIG`` write round a decision. The grant monitor and the settings
  test run on the RTL only.
* ``ID`` stays 0x4244_5002, as the locked model and bench give it.
