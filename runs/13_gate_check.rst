.. ============================================================================
.. 13_gate_check.rst: clock gate check on the RTL and on two bad copies
.. ============================================================================

===================================
Run 13: clock gate check
===================================

1. Cause
========

The sign-off mutant check left four survivors on the bench of commit
82034db. Two (27 and 30, arming and the hold-off boundary in the peak
selector) changed the packets that the bench should have seen, and the
detector run now has directed checks that catch them in the sign-off bench.
The other two only open a clock gate more often:

- 31: the scan enable inverted at the SCE pin of context 1's state gate, so
  the gate stays open in functional mode;
- 111: the burst-length gate enabled by any write to its word, also one that
  strobes only bytes 2 and 3.

Neither changes a port, and the sign-off bench may not reach inside the
block (its design check fails a bench with a ``bind`` into the design).

2. Fix
======

The gating rule is now specified (specification, section 10) and checked by
a monitor bound to every gate cell, ``tb/bdp_gate_monitor.sv``. The
project's gate check (``make gate-check``, ``tests/gate_check.sh``) runs all
12 runs of the bench with it in the four-state simulator, in CI and before
sign-off. The register run then writes every strobe pattern to every writable
word and to four other words, and requires each field's gate to pulse exactly
once when the write selects one of its bytes.

3. Figures
==========

On the RTL all 12 runs pass, with 245 gates bound and no pulse with the
enable low, in 10 s. On two copies of the RTL in ``build/gate_bad`` the check
failed::

    burst-length gate enabled on every write (mutant 111), run registers:
      BENCH ERROR at core edge 16177: write 01c strobe 0000: gate u_regs.u_gate_burst_len. pulsed 1 times, expected 0
      GATE CHECK FAIL
    SCE pins of every gate inverted (a superset of mutant 31), runs registers and workload:
      BENCH ERROR at 217000: gated clock of ...g_counter[0].u_gate_counter.u_cell.u_gate_monitor pulsed with its enable low
      GATE CHECK FAIL

The sign-off mutant check still lists 31 and 111 as survivors, since its
bench has no monitor; the item is in ``signoff/pending``.
