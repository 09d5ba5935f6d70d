.. ============================================================================
.. 17_scan_shift.rst: run 12's chain 0 failure traced, shift at three corners
.. ============================================================================

========================================
Run 17: scan shift at three corners
========================================

1. Cause of the run 12 failure
==============================

In run 12 the scan shift simulation failed on chain 0 only. The shift log
kept from that run shows 200 setup warnings at one register, all on its D
pin, and X leaving the chain from edge 492 on::

    sg13g2_stdcell.v:2937: warning: timing check $setup failed in tb_scan_shift.dut.u_regs.core_in_test$_DFF_P_ at tick 1082120 (events at 1082120 and 1082104, limit 21)
    chain 0: edge 492 gave x, expected 1
    chain 0: 356 flops, 1959 bits compared, 947 wrong

``u_regs.core_in_test`` is the register file's copy of the core's memory
test state (specification, section 9.3). It is clocked by ``cfg_clk`` and
samples ``u_bist.test_enable``, a ``core_clk`` register, on D. In shift that
register carries chain data, so D changes at every edge. The mux selects SCD
while ``scan_en`` is high, but the kit's flop model checks D without a
condition, and its notifier turns the register's state to X, which then
shifts down chain 0. In the warning above D changed 0.16 ns before the
capture clock, inside the 0.21 ns setup window.

The data came early because of the simulation's delays, not the layout.
``scripts/scan_chains.tcl`` ran ``extract_parasitics`` and then
``write_sdf``. The extraction alone does not annotate the timer, so the SDF
held cell delays without any wire, and the long wires of the ``core_clk``
tree were missing from it. A timer session on the run 12 layout, with the
shift constraints and their derates and uncertainties, reads the hold slack
of this path as below. The figures with no wires
are those of the old SDF, since the timer gave the same slack with it read
in.

==========================  ===============  ================  ===========
Run 12, D of core_in_test   Launch clock     Capture clock     Hold slack
==========================  ===============  ================  ===========
typical, no wires           0.697 ns         1.218 ns          -0.171 ns
typical, extracted wires    1.443 ns         1.345 ns          +0.644 ns
fast, no wires                                                 -0.134 ns
fast, extracted wires                                          +0.476 ns
==========================  ===============  ================  ===========

With the SDF written as described in section 2, the run 12 layout passes the
shift simulation on all eight chains at all three corners with no timing
check failed. The old bench with the new typical SDF also passes, and the new
bench with the old SDF fails exactly as run 12 did (947 wrong bits on chain
0), so the bench played no part.

The bench and ``constraints/shift.sdc`` agree on the clocks: both run at
40 ns with aligned rising edges, and ``scan_en`` and ``scan_mode`` are held
at 1 throughout. They differed at the ports. The bench drove every input and
sampled every output at the falling edge, 20 ns after the rising edge, while
the constraints time inputs that arrive up to 16 ns after the clock and
outputs that are sampled 24 ns after it. The bench now drives at 16 ns and
samples at 24 ns. An input that changes right at the clock (the minimum
input delay of 0 ns) is still covered by the timer alone. The change of
``scan_en`` between shift and capture is covered by neither, because no mode
times ``scan_en`` as data (it is a constant in both) and no capture cycle is
simulated.

2. Fix
======

``scripts/scan_chains.tcl`` now runs in one session a corner, with that
corner's Liberty files alone, and writes ``shift_slow.sdf``,
``shift_typical.sdf`` and ``shift_fast.sdf``. The typical session also
traces the chains. Each session extracts the routed wires with the kit's
rule file, scales the capacitance by 1.12, 1.00 or 0.88 as the clock check
does, and reads the SPEF back before the SDF is written. It stops when a
loaded net has no parasitics. The three SPEF files equal, below their
headers, those that the sign-off parasitics step wrote for the same DEF, so
the make target keeps its own extraction and needs no sign-off run.

Three faults of the kit's memory models were found on the way and are
answered in the SDF that the script writes:

* The SDF puts the condition of each memory setup and hold check on the
  data event as well, where the models have it on the clock event only. The
  simulator applied none of these 6,976 entries, which left the models'
  placeholder of 1 ns. The passing log of run 15 held 4,151 hold warnings
  from the memories, which the make ignored. Run 09 took these entries for
  the flops' reset arcs.
* The models check the byte mask on writes only, where the Liberty names
  reads and writes (3,072 entries). The SDF takes the write condition.
* The models hold a path from each test clock pin to the read data with a
  placeholder of 1 ns, which the Liberty lacks. The simulator takes it
  whenever the test clock pin rises in the same time step as the functional
  one or after it. On the run 12 layout the test clock pin of
  ``u_history.u_hist0`` rose with its functional clock pin at the slow
  corner (10 ps after it at the typical corner), and the read data came
  1.00 ns after the clock instead of 5.3 ns. That memory writes its read row
  back shifted, so 21 hold checks on its data inputs failed at the slow
  corner. Each read delay is now copied to the test clock of its port (384
  entries).

``make scan-shift`` runs the simulation once per corner, on the early delays
at the fast corner and the late ones at the others. A corner fails on a
non-zero exit, on any failed timing check, on any SDF entry that was not
applied, or when the bench's closing line is missing. All three corners run
even after one has failed. The simulator prints at most 100 warnings of one
check in one cell, so a count of failed checks is a floor.

The old and new forms of the check compare as follows.

=================================  ======================  =========================
Item                               Before                  After
=================================  ======================  =========================
corners                            typical                 slow, typical, fast
wires in the SDF                   none                    extracted, as in sign-off
SDF entries not applied            6,976                   0
failed timing checks               ignored                 fail the corner
tester drive and sample            20 ns and 20 ns         16 ns and 24 ns
=================================  ======================  =========================

3. Figures
==========

``make scan-shift`` was run on the layout of run 15 (``build/backend/eco``)
and passed in 193 s (210 s in a repeat run). Each corner shifted 2,314 bits
through every chain, and every chain returned its stream without a wrong
bit::

    fast chain 0: 356 flops, 1959 bits compared, 0 wrong
    fast chain 1: 1141 flops, 1174 bits compared, 0 wrong
    fast scan shift: 8 chains, 2314 shifts

The results per corner are listed below. The simulator gives a margin only
for a check that fails. The margins in the table are the smallest slacks
that the timer read on the same SDF between registers and into the
memories, without the derates and uncertainties of the constraints and
without port delays. The typical session also traces the chains.

=======  ======  ==========================  ======  =============  ==========  ==========  ===========  ==========
Corner   Chains  Lengths                     Result  Failed checks  Hold (ns)   Setup (ns)  SDF session  Simulation
=======  ======  ==========================  ======  =============  ==========  ==========  ===========  ==========
slow     8       356 (chain 0), 1,141 (1-7)  pass    0              +0.440      +32.486     45 s         22 s
typical  8       356 (chain 0), 1,141 (1-7)  pass    0              +0.294      +35.443     47 s         21 s
fast     8       356 (chain 0), 1,141 (1-7)  pass    0              +0.195      +37.126     39 s         19 s
=======  ======  ==========================  ======  =============  ==========  ==========  ===========  ==========

No chain inverts, and the chains hold all 8,343 scan flops. On the
``core_in_test`` path of section 1 the current layout had +0.005 ns of hold
slack at the typical corner and -0.009 ns at the fast corner with the old,
wireless delays, so the old make passed it by a few picoseconds and a fast
run would have failed. On extracted wires the slack is +0.398 ns and
+0.272 ns. A real miss on this path would be found by sign-off's timing in
mode ``shift`` at the slow and fast corners, because the Liberty's checks at
D carry no condition and are timed in that mode too, and now by the shift
simulation at each corner.

4. Bad inputs
=============

Each check was run once on a broken copy of its input, outside the build
folder of the layout, with the results below.

=======================================================  ==========================================================
Bad input                                                Result
=======================================================  ==========================================================
fast SDF, clock of ``u_diffmul.stage3_tag[52]``          300 failed checks, chain 1 911 bits wrong, exit 1
0.30 ns late
the same clock 3.0 ns late                               no failed check, chain 1 612 bits wrong (one bit lost),
                                                         exit 1
fast SDF, hold limit of ``u_ring.u_ring0`` A_ADDR[0]     every chain right and exit 0, but 100 failed checks
raised to 3.0 ns
slow SDF of the run 12 layout on the current netlist     4,758 entries not applied, 412 failed checks, exit 1
script without the SPEF read back                        session stops: 40,112 loaded drivers without parasitics
script whose check pattern matches nothing               session stops: 0 conditional checks in 6 memories
``make scan-shift`` with that SDF as its fast one        slow and typical pass, fast FAIL, target exit 2
=======================================================  ==========================================================

The third case would have passed the old make. The failing lines read::

    scan shift fast: exit 1, 300 timing checks failed, 0 SDF warnings
    scan shift fast: exit 0, 100 timing checks failed, 0 SDF warnings
    scan shift slow: exit 1, 412 timing checks failed, 1 SDF warnings

5. Not checked
==============

Run 12 was not rebuilt, because its change to the clock tree stage was never
committed. The trace used the layout, netlist, SDF and shift log kept from
that run. No capture cycle is simulated, and the ``scan_en`` transition is
timed nowhere. The read delay of a memory's test clock is taken from its
functional clock, since the Liberty has none. Negative timing-check limits
act as the simulator treats them by default, which gave the same result as
its option for them in one fast run, and times are resolved to 10 ps, which
also gave the same fast result at 1 ps. The flops start unknown and only the
shift is simulated, so the functional paths at D see unknown data for part
of the run.
