.. ============================================================================
.. 35_release_1_3_clone.rst: make signoff from a clean clone of release 1.3
.. ============================================================================

=================================================
Run 35: release 1.3 from a clean clone, all three
=================================================

1. Clean clone
==============

A clean clone of the release commit 168e98c ran ``make signoff`` from an
empty build folder. The target built release 1.2's base and change, the
compact derivative and the views of all three, ran every own check on each
layout and the three whole sign-off runs, one after another. It took 4 h
02 min (242.3 minutes, wall clock), with 8 threads for the placement
stages and 4 for the rest, as the make includes pin them; the command
exited 0. For part of that time the strict antenna reading of section 3
and a CI run (section 4) ran beside it in other folders.

=====================================  ========================  ========================  ========================
Step                                   Base of release 1.2       Change (release 1.2)      Compact derivative (1.3)
=====================================  ========================  ========================  ========================
Own checks                             all pass (exit 0)         all pass (exit 0)         all pass (exit 0 and 0)
Whole sign-off run                     SIGNOFF PASS, 30 passed   SIGNOFF PASS, 31 passed,  SIGNOFF PASS, 30 passed
                                                                 frozen 7 of 7
Goals                                  3 of 3                    3 of 3                    3 of 3, die area among
                                                                                           them
Record check                           20 of 20                  20 of 20                  20 of 20
Setup (slow) / hold (fast), ns         +0.909 / +0.088           +0.909 / +0.090           +0.698 / +0.087
Power at the fast corner               41.85 mW                  51.88 mW                  51.89 mW
Filled DEF against run 34's clone      equal byte for byte       equal byte for byte       equal byte for byte
and the working checkout
Views against the committed copies     13 of 13 files equal      13 of 13 files equal      13 of 13 files equal
                                       (``views/base``)          (``views/``)              (``views/compact``)
=====================================  ========================  ========================  ========================

Lock was not applicable because the clone lies outside the folder of the
locked limits; levels and faults had nothing to judge, and frozen applies
to the change alone. Every ``-damaged`` demonstration failed as it must
(the spare rule, the mask XOR with a moved cell, the moved LEF pin, the
frozen counters of the inside test, the missing patch net, the swapped pins
and each layout's floorplan check on the other's utilization), and no
listed miss was left. ``35_signoff_summary.txt`` holds the lines that the
three sign-off runs printed.

Release 1.2's DEF files: the filled DEF of the base and of the change equal
those of run 34's clean clone, which in turn equalled the working
checkout's layouts of runs 29 to 31, byte for byte. So ``make signoff``
from the release commit of 1.3 rebuilds release 1.2 unchanged beside the
derivative. The run stayed under four and a half hours on eight cores, so
the derivative needs no target of its own for this; it has one anyway
(``make compact-signoff``, run 34, 92 minutes).

2. Fill parasitics, tried again
===============================

The sign-off command was installed anew on the machine before this run
(still version 1.6d). ``signoff run signoff/rooibos_bdp-compact.toml --only
timing`` on the derivative's filled layout in the working checkout gave
setup +0.698 ns and hold +0.087 ns, the figures of its bare reading, not
those of its filled one (+0.578 ns setup). Its parasitics script reads the
routed database and extracts the signal wires alone. The pending row
``own:fill_parasitics`` stays, with a 'tool:' reason, and the project's
fill reading stands in.

3. Antenna deck in a strict reading
===================================

As it stands, the kit's antenna deck gives a net the limit of a protected
gate (20,000) as soon as any metal level joins a diffusion, although while
the lower levels are etched the gate may have no such protection.
``scripts/antenna_strict.py`` writes a copy of the deck at run time in which
a level's area counts against a gate unless a diffusion is joined at that
level or below, and no net gets the higher limit. It was added as an own
check after the release commit (commit ab17275) and run by make in the
working checkout on the filled GDS of the three layouts:

==========================  ===============================  ==========  ==============
Layout                      Target                           Markers     Time
==========================  ===============================  ==========  ==============
Base of release 1.2         ``make antenna-strict``          0 (31       12.2 min
                                                             rules)
Change (release 1.2)        ``make eco-antenna-strict``      0           10.8 min
Compact derivative          in the derivative's own checks   0           10.9 min
==========================  ===============================  ==========  ==============

The times are those of the deck alone, from its log. Before the base's
reading, make rebuilt the base's synthesis and later stages in the working
checkout, whose build folder held results of older settings; the rebuilt
filled DEF equals the clean clone's. The filled GDS files read are those of the working checkout, whose DEF
files equal the clean clone's (section 1). ``make antenna-strict-damaged``
builds a layout of two of the kit's inverters in which the load's input
carries a Metal2 plate of 5,000 times its gate area and reaches its driver
only through Metal3. The kit's deck as it stands passes it; the strict
reading fails it at Metal2 and every level above (12 markers), as it must.
That target takes 4 seconds and is a CI step.

4. CI
=====

``.ci/run`` in a clean clone of commit 0078000 with an empty HOME passed
13 of 13 steps in 5.4 minutes, the new antenna step among them.

5. Release run
==============

``signoff run signoff/rooibos_bdp-compact.toml --release`` in the working
checkout at commit c31bb2a (the records above committed, the layout that of
168e98c) ended in SIGNOFF PASS with 31 checks passed, lock 3 of 3, goals 3
of 3 and record 20 of 20 among them, in 9.5 minutes (``35_release_summary.txt``). As in run 33, the
command left the kit's extra DRC rules out for a release of over 10,000
cells and noted 27,187 of the 64,000 cells that the locked limits plan.

6. Not run
==========

``--release`` was not run again at 168e98c itself (run 33 did, with SIGNOFF
PASS, 31 passed), nor for release 1.2's two configurations. The strict
antenna reading was not run inside the clean clone, whose commit predates
it.
