.. ============================================================================
.. 24_retry_and_capture.rst: fill extraction retried, capture patterns
.. ============================================================================

=====================================================
Run 24: sign-off extraction retried, capture patterns
=====================================================

1. Sign-off extraction on the filled layout
===========================================

The layout of runs 22 and 23 was rebuilt by ``make`` at commit 490860f,
with every stage up to date, and
``signoff run signoff/rooibos_bdp.toml --only parasitics,slack`` ran on it
with signoff 1.6d to see whether the command's extraction now sees the fill.
It does not. Both checks passed, and the slacks equal those of run 23 and
the bare reading of run 22, not the filled one.

=============================  ==========  ==========  ===============  ================
Figure                         Run 23      Run 24      Bare (run 22)    Filled (run 22)
=============================  ==========  ==========  ===============  ================
Setup, func, slow corner       +0.753 ns   +0.753 ns   +0.753 ns        +0.683 ns
Hold, fast corner              +0.095 ns   +0.095 ns   +0.095 ns        +0.096 ns
=============================  ==========  ==========  ===============  ================

The command's log prints::

    PASS  parasitics   3 of 3 items passed, 87 s
    PASS  slack        30 of 30 items passed, 87 s
    figures: period_ns=8.695 setup_slack_ns=0.75268 hold_slack_ns=0.094843

The filled DEF holds the 334,508 fill shapes in its FILLS section, and the
command's extraction of that layout gives the same slack to the picosecond
as the unfilled wiring. ``own:fill_parasitics`` stays in
``signoff/pending`` with its reason naming this run, and the project's fill
reading keeps standing in.

The Liberty views were also read for the effect of loading several corners
in one timing session, which gives the fast view the slow corner's delays.
Each view is written in a session of its own (``flow/views_lib.tcl``, one
corner each). The clock-to-output arc of ``m_axis_tvalid`` at its smallest
load reads 2.184, 1.372 and 0.912 ns in the slow, typical and fast late
views, and 2.111, 1.329 and 0.888 ns in the early ones, so no view carries
another corner's delays.

2. Capture simulation with six patterns
=======================================

The capture simulation of run 22 applied one pattern with both reset ports
inactive, and its pattern captured no read data from port A of rings 0
and 1. The bench now applies six patterns. Each pattern's response shifts
out while the next pattern shifts in, and each pattern brings new values
on the functional inputs. The third and sixth patterns hold ``core_rst_n``
low over the capture edge and the fifth and sixth ``cfg_rst_n``, so the
reset bypass of test mode is simulated with the tester's timing. The run
fails if a memory read port is captured in no pattern.

===================================  ================  ==================
Figure, each of the three corners    Run 22            Run 24
===================================  ================  ==================
Patterns                             1                 6
Chain bits compared                  8,343             50,058
Output bits compared                 144               864
Memory words compared at the end     2,176             2,176
Total bits compared                  8,487             50,922
Wrong and unknown bits               0 and 0           0 and 0
Failed timing checks                 0                 0
Flops changed by the capture         1,171             7,252
Memory read ports captured           8 of 10           10 of 10
Ring accesses (collisions)           1,277 (0)         4,427 (0)
===================================  ================  ==================

The typical corner's lines per pattern::

    pattern 0: no reset, 8343 bits compared, 0 wrong, 0 unknown, 1197 changed by the capture, 3591 ones, 8 of 10 memory ports captured
    pattern 1: no reset, 8343 bits compared, 0 wrong, 0 unknown, 1156 changed by the capture, 3541 ones, 3 of 10 memory ports captured
    pattern 2: core reset, 8343 bits compared, 0 wrong, 0 unknown, 1195 changed by the capture, 3553 ones, 4 of 10 memory ports captured
    pattern 3: no reset, 8343 bits compared, 0 wrong, 0 unknown, 1185 changed by the capture, 3493 ones, 6 of 10 memory ports captured
    pattern 4: register reset, 8343 bits compared, 0 wrong, 0 unknown, 1338 changed by the capture, 3364 ones, 6 of 10 memory ports captured
    pattern 5: both resets, 8343 bits compared, 0 wrong, 0 unknown, 1181 changed by the capture, 3500 ones, 5 of 10 memory ports captured

The core reset patterns change about as many flops as the others. A trace
of the final netlist shows why: the core reset port reaches the D inputs of
1,913 flops and the enables of 145 clock gates, but the flops nearest to it
mostly capture 0 in the patterns without reset as well. A probe run of
three patterns at the typical corner read the bypass multiplexer's output
low at the strobe of the third pattern's capture cycle and high in the
others. Of ten flops sampled in the reset's fan-out, all ten captured 0 in
the first pattern and nine in the second, without reset, and all ten in
the third.

The three corners ran side by side, in 4.5 minutes together.

3. Damaged inputs
=================

``make scan-capture-damaged`` runs both cases at the slow corner with the
six patterns.

=====================================  ====================================  ==============================
Case                                   Result                                Run 22
=====================================  ====================================  ==============================
``scan_en`` falls 0.2 ns before the    fails: 160 timing checks of the       fails: 110 timing checks,
capture edge                           netlist under test, none of the       3,626 wrong bits
                                       reference, 22,045 wrong and 2,429
                                       unknown bits
One inverted expected bit, second      fails with that bit alone (pattern    fails with that bit alone
pattern, chain 3, bit 517              1, chain 3), no failed check
=====================================  ====================================  ==============================

::

    late scan_en (39.8 ns): scan capture slow: exit 1, 160 timing checks failed, 0 SDF warnings, 0 SDF files cut short (0 in the reference), 0 SDF syntax warnings, 22045 wrong and 2429 unknown bits
    inverted expected bit: scan capture slow: exit 1, 0 timing checks failed, 0 SDF warnings, 0 SDF files cut short, 0 SDF syntax warnings, 1 wrong and 0 unknown bits
    scan capture damaged: PASS, both cases failed the bench

The simulator prints at most 100 warnings of one check in one cell, so the
count of failed checks is a floor.

4. Whole sign-off run
=====================

``signoff run signoff/rooibos_bdp.toml`` ran whole with signoff 1.6d in the
working checkout at commit 61fa095, which holds the changes above, on the
same layout. It ended in SIGNOFF PASS with 31 checks passed, lock and
record 20 of 20 among them, and frozen, levels and faults not applicable,
in 28.1 minutes. Its figures equal those of run 23::

    figures: ... power_mw=41.967 period_ns=8.695 setup_slack_ns=0.75268 hold_slack_ns=0.094843 timed_endpoints=45236 exceptions=7 ...
    SIGNOFF PASS rooibos_bdp: 31 passed; not applicable: frozen, levels, faults

5. Clean clone
==============

A clean clone of commit e2be358, which adds only documents to the commits
above, built everything from empty with ``make signoff`` in 69.5 minutes.
Every own check passed, the capture simulation with 50,922 bits at each
corner, 0 wrong and 0 unknown, and all ten memory read ports captured. Its
whole sign-off run ended in SIGNOFF PASS with 30 checks passed and record
20 of 20, and lock, frozen, levels and faults not applicable, lock because
the clone lies outside the folder of the locked limits. Its filled DEF and
final netlist equal those of the working checkout byte for byte, and its
LEF and Liberty views equal the committed copies.

6. Not checked
==============

The patterns are random. The capture simulation compares the netlist with
itself at unit delays, so it finds timing faults and races, not logic
faults, and gives no fault coverage.
