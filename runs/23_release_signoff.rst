.. ============================================================================
.. 23_release_signoff.rst: whole sign-off of release 1.1
.. ============================================================================

=========================================
Run 23: whole sign-off of release 1.1
=========================================

1. Run
======

``signoff run signoff/rooibos_bdp.toml --record`` ran on the filled layout
that ``make`` builds from commit 5ae35f7, the layout of run 22, in both
modes at the slow, typical and fast corners, with both modes reading
``constraints/limits.sdc`` after their own constraints and ``max_slew_ns``
of 1.0 in the configuration. It ended in SIGNOFF PASS with 30 checks passed
and ``goals`` 3 of 3, and wrote its 18 main figures to ``runs/signoff.csv``
in 31.6 minutes. The lines that it printed are in
``23_signoff_summary.txt``.

The figures that moved against run 21 (release 1.0) are listed below.

===============================================  ===============  ===============
Figure                                           Run 21           Run 23
===============================================  ===============  ===============
Setup, mode func, slow corner                    +0.424 ns        +0.753 ns
Hold, fast corner                                +0.091 ns        +0.095 ns
Setup, mode shift, slow corner                   +20.214 ns       +15.892 ns
Timed endpoints                                  36,648           45,236
Timing exceptions                                12               7
Endpoints under an exception                     4,848            8
Longest set_max_delay                            48.695 ns        8.695 ns
Cells placed                                     39,425           40,895
Cell area                                        838,661 um2      838,509 um2
Wire length                                      3.327 m          3.194 m
Power of the workload, typical corner            43.68 mW         41.97 mW
IR drop, worst rail                              0.060%           0.055%
===============================================  ===============  ===============

Sign-off's clock check measured a mean arrival of 1.741 ns on ``core_clk``
at the slow corner, 0.203 ns of skew, port registers within 0.110 ns of
their tree's mean, and 95.2 ps of clock-pin slew at the typical corner
(limit 150 ps).

Setup in mode ``shift`` fell by 4.3 ns because the mode now times the reset
ports with the tester's input budget (``core_rst_n`` to the phase registers
of the contexts) and ``scan_en`` free. The timed endpoints rose, and the
exceptions and the endpoints under them fell, for the same reason: the
bound of 40 ns and the false hold paths that mode ``shift`` put on the
reset ports are gone. The electrical check held every pin to the 1.0 ns data limit
and the 0.3 ns clock limit of the constraints and passed. The rebuilt check
compared all thirteen committed views with those that the layout gives.
The synthesis netlist, the die, the core and the pins are those of release
1.0.

2. Release run
==============

``signoff run signoff/rooibos_bdp.toml --release``, started in the working
checkout at commit 0d2b015, the release commit of 1.1, on the same layout,
ended in SIGNOFF PASS with 31 checks passed (lock and record among them,
record 20 of 20 within 2% of ``runs/signoff.csv``) and frozen, levels and
faults not applicable, in 10.7 minutes. As for any release of over 10,000
cells, the command left the kit's extra DRC rules out, which the recorded
run of section 1 ran and passed. Its lines are in
``23_release_summary.txt``.

3. Clean clone
==============

A clean clone of commit 0d2b015 built everything from empty with ``make
signoff`` in 74 minutes. Every own check passed: the twelve fill reading
sessions, the scan shift and capture simulations at three corners (8,487
bits at each, 0 wrong, 0 unknown), the tester budgets, the clock check, the
24 view comparisons, the stand-alone constraints, the floorplan and
constraint checks, the equivalence proof, the four-state and the clock gate
checks. Its whole sign-off run ended in SIGNOFF PASS with 30 checks passed
and record 20 of 20, and lock not applicable in a clone outside the folder
of the locked limits. Its DEF equals that of run 23 byte for byte, and its
GDS differs only in the date fields of the library and structure records
(377 records).

4. Not checked
==============

Sign-off's extraction skips the fill, so its slacks are those of the bare
reading of run 22, and the filled reading stands in (``own:fill_parasitics``
in ``signoff/pending``). The density rules are off in the configuration,
since TM2.c belongs to the chip. The memories are black boxes in DRC and
LVS. Mutants 31 and 111 survive, as in run 21.
