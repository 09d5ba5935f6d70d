.. ============================================================================
.. 27_select_repair.rst: cause of the capture miss, and its repair in metal
.. ============================================================================

=================================================================
Run 27: the memories' test-port select, and its repair in metal
=================================================================

1. The capture miss
===================

Runs 25 and 26 left the capture simulation failing on both layouts: 206 of
102,216 compared bits wrong at each corner, all in the capture registers of
the second history memory (``u_hist1``), and 206 of 2,176 memory words,
while release 1.1's layout passed the same 12 patterns.

A dump of one pattern at the slow corner (the macros' pins in both copies)
shows where the copies part. ``u_hist1`` reads and writes the same words at
the same edges in both, with the same addresses, until one write-and-read
edge after the memory load, at which the timed copy returns the old word
where the reference returns the written one. The memory model delays its
clock and data internally by the setup and hold limits that the SDF gives
it: in the timed copy its internal clock rises 0.89 ns after the clock pin,
at every edge. Its port select, A_BIST_EN, is not delayed, since the model
has no timing check on it, and in the timed copy it changes 0.70 ns after
the clock pin. At edges where the register that drives it takes a new bit,
which in scan shift is any edge, the model therefore takes the other port's
pins. The reference, with no delay but its flip-flops', cannot see this.

The kit's Liberty of both memories gives BIST_EN no timing arc. It selects,
in front of the port's input latches, between the functional and the test
pins, whose hold requirement ends up to 1.08 ns after the clock pin at the
slow corner (0.42 ns at the fast one). Sign-off and the fill reading
therefore never timed it. On the base with spare cells the path from
``u_bist.test_enable`` reaches the history memories inside that window;
release 1.1's layout, which passed the capture simulation, was not measured
with the check below. The specification (section 8) now states the requirement, and the
design review lists it as finding E2.

2. The select check
===================

``scripts/check_bist_select.tcl`` (``make bist-select``) times each port's
BIST_EN against the window of the pins that it selects: its earliest
arrival must come after the latest hold requirement of those pins, and its
latest arrival before their earliest setup requirement, at the same clock
edges. It runs in both modes at three corners, hold on the bare reading and
setup on the filled one (12 reports). On the base it fails, in both modes
alike:

==========================  ===========  ===========  ===========
Hold margin (ns)            slow         typical      fast
==========================  ===========  ===========  ===========
``u_hist0`` A_BIST_EN       -0.206       -0.173       -0.143
``u_hist1`` A_BIST_EN       -0.559       -0.349       -0.238
rings, worst port           +0.564       +0.296       +0.169
==========================  ===========  ===========  ===========

Setup passes with 5.363 ns or more to spare at every corner.

3. The repair
=============

The base's masks stand, so the repair joins the release 1.2 change in
metal. ``scripts/eco_patch.py`` now reads the base's six hold reports and
puts a chain of spare delay cells (``sg13g2_dlygate4sd3_1``) in front of
each select whose margin is under 0.1 ns at some corner. It sizes the chain
with the cell's smallest delay in the kit's Liberty at each corner (0.538,
0.345 and 0.240 ns), takes the free delay cells nearest to the pin, the
farthest first, and cuts the pin from its net:

==========================  ========================================  ======================
Select                      Chain                                     New wire
==========================  ========================================  ======================
``u_hist0`` A_BIST_EN       ``spare_12``, then ``spare_11``           233 um, 43 um
``u_hist1`` A_BIST_EN       ``spare_13``, then ``spare_14``           224 um, 69 um
==========================  ========================================  ======================

The patch now has 24 gates and 9 joins (20 and 7 before). The metal-only
route joined the 24 spare gates, rerouted 67 nets, and left no router or
antenna violation and no cell changed; the stage took 37 s with the fill.

4. The changed layout
=====================

Every own check ran again on the changed layout (``make eco-checks`` in
19.5 minutes, ``make eco-own-checks`` in 19.9 minutes):

=============================================  =========================  =========================
Figure                                         Base (runs 25, 27)         Change, run 27
=============================================  =========================  =========================
Select check, hold margin, worst               -0.559 ns (slow, hist1)    +0.169 ns (fast, ring1 A)
Select check, hold margin, history memories    -0.559 ns (slow, hist1)    +0.384 ns (fast, hist0)
Select check, setup margin, worst              +5.363 ns (slow, ring3 B)  +5.011 ns (slow, hist0)
Select check reports passed                    6 of 12                    12 of 12
Scan capture, wrong bits, three corners        206 of 102,216 each        0 of 102,216 each
Scan capture, wrong memory words               206 of 2,176               0 of 2,176
Fill reading sessions passed                   12 of 12                   12 of 12
Setup, func, slow, filled and bare reading     +0.655, +0.694 ns          +0.655, +0.694 ns
Hold, fast, filled and bare reading            +0.093, +0.092 ns          +0.093, +0.091 ns
Worst data slew, slow, filled                  0.854 ns                   0.854 ns
Insertion delay, slow, filled                  2.359 to 2.618 ns          2.359 to 2.618 ns
Clock skew over both trees, slow               0.260 ns                   0.260 ns
Patch nets passed (slow and fast)              n/a                        49 and 49
Worst slack through the patch, timed nets      n/a                        +0.917 (slow), +0.220 (fast)
=============================================  =========================  =========================

With the selects delayed, the history memories' selects change 0.384 ns
(fast) to 1.109 ns (slow) after their pins' hold windows close. The scan
shift, the tester budgets, the clock check, the equivalence of the changed
netlist with the patched RTL, the four-state and clock gate checks on the
patched copy, the inside test of the counters (40 of 40, and its failure on
the frozen RTL), the patch nets' report and both damaged-input
demonstrations passed. The patch nets' report reads no slack for the five
nets of the select chains, since no checked path runs through them, and
says so; the select check times them. The view check fails on the same arc
as before (smp_valid setup in the slow late models, 20.5 ps against its
20 ps tolerance). The LEF view is unchanged; the Liberty models were
written again and are committed in ``views/``.

``make power-corners`` and ``make eco-power-corners`` computed the
workload power of both layouts at the six corners of the kit, each on the
filled reading; the change reads 35.762, 42.511 and 52.529 mW at the slow,
typical and fast corners of the block's supply, with 58.19 uW of leakage at
the slow one, and the base the same within 0.01 mW and 0.02 uW. The
integration notes (section 8) give the table.

The mask XOR lists the same changed masks as run 26: Metal2 to Metal5 with
their fill and Via1 to Via4. Activ, GatPoly, the implants, the wells,
Cont, their fill, Metal1, TopVia1 and TopMetal1 are unchanged.

A clean clone of commit d9b3463, started for the release's clean-clone run,
rebuilt the base from empty, whose DEF and netlist equal the working
checkout's byte for byte, and its capture simulation failed with the same
206 bits at each corner. It was stopped before its sign-off runs, once the
repair above changed the change's layout.

5. Sign-off
===========

``signoff run signoff/rooibos_bdp_eco.toml --record`` on the changed
layout that ``make`` builds from commit 8814ddb, with signoff 1.6d, ended in
SIGNOFF PASS in 29 minutes: 31 checks passed, ``goals`` 3 of 3, and levels,
faults and record not applicable (18 figures written to
``runs/signoff.csv``). The lines it printed are in
``runs/27_signoff_summary.txt``.

====================================  =============================================  ==================
Figure                                Run 27                                         Run 26
====================================  =============================================  ==================
Frozen check                          7 of 7: base layers, pins, pin order,          7 of 7
                                      outline, clock tree, TopVia1, TopMetal1
Cells added, removed, resized, moved  0, 0, 0, 0                                     0, 0, 0, 0
Nets rerouted                         68                                             58
Setup, func, slow corner              +0.694 ns                                      +0.694 ns
Hold, fast corner                     +0.091 ns                                      +0.092 ns
Power, workload, fast corner 1.32 V   52.96 mW                                       52.96 mW
Static IR drop at that power          0.066% (0.87 mV) on VDD, 0.042% on VSS         the same
Mutants caught                        96.7% and 95.0% (control)                      the same
DRC (862 rules), LVS                  0, clean                                       0, clean
Wire length                           3.302 m                                        3.302 m
====================================  =============================================  ==================

``signoff run signoff/rooibos_bdp_eco.toml --release`` at commit a3c52f2
in the working checkout ended in SIGNOFF PASS in 12 minutes, with 32
checks passed, lock, frozen and record (20 of 20) among them, and the
kit's extra DRC rules left out, as the command does for a release of over
10,000 cells (``runs/27_release_summary.txt``).

6. Open
=======

* The base keeps finding E2: its select check and its capture simulation
  fail (``own:bist_select``, ``own:scan_capture``). Its masks are those that
  the change is made on, so the repair is in the change's metal only.
* ``make check-views`` fails on the same arc as before, by 0.5 ps, in both
  layouts.
