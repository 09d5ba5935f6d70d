.. ============================================================================
.. 09_own_checks.rst: clock and scan shift checks, each seen to fail once
.. ============================================================================

===================================
Run: own clock and scan checks
===================================

1. Design
=========

``make check-clocks`` runs ``scripts/check_clocks.tcl`` in openroad once
for each mode and corner on the final DEF, with wires extracted by the
kit's rules. It walks each clock from its port through buffers, gates and
logic to the register and memory clock pins, and fails on an insertion
delay over 2.7 ns or a skew over 0.6 ns on either clock or over both trees
together, and on a clock-path slew over the SDC's limit where it sets one
(neither SDC does yet).

``make scan-shift`` traces the eight chains on the final DEF
(``scripts/scan_chains.tcl``), writes the typical-corner delays of shift
mode as SDF and runs ``tests/scan/tb_scan_shift.sv`` on the final netlist
with the kit's cell and memory models. The bench shifts 1,960 bits of a
separate pseudo-random stream into each chain and compares every bit that
leaves it against the stream, delayed by the traced chain length.

2. Cause
========

Three faults were met while the checks were brought up:

- The first clock walk followed pins marked as clock pins, which the timer
  marks only at the sinks, and stopped at the root buffer. It now stops at
  registers and memories only.
- On the layout of the first route the chain trace stopped after 329 flops
  of chain 0: repair had split a Q net with an inverter pair
  (``rebuffer3922``). The trace now passes inverters and counts them, and
  the bench takes each chain's inversion.
- The shift simulation once read the SDF of an older layout, left by a
  make call that was told not to remake the DEF: 116,805 delay entries did
  not apply and every chain returned X after its first flush.

3. Bad inputs
=============

Each check was run once on a layout broken on purpose, in ``build/``:

- The clock check, on a copy of the final DEF in which the clock pin of
  ``u_regs.araddr_port[0]`` hangs on the cfg_clk port net, failed::

      FAIL cfg_clk: skew 2.006 ns over 0.6
      FAIL both trees: skew 2.144 ns over 0.6

- The shift simulation, on a copy of the final netlist in which the scan
  input of ``u_readout.u_contexts.g_context[7].metric[2]`` is tied low,
  failed with exit code 1::

      chain 4: 964 flops, 997 bits compared, 500 wrong
      ERROR: tests/scan/tb_scan_shift.sv:144: chain 4 fails the flush

4. Figures
==========

On the final layout both checks pass. The chain lengths are 356 (chain 0,
cfg_clk) and 963 or 964 (chains 1 to 7), 7,099 flops in all, none
inverting, and every compared bit is right. The SDF leaves 6,976 entries
unapplied, the conditional reset arcs of the flops, which the shift does
not use. The memory models report hold-check warnings while the chains
shift random data into their inputs, none from the flops. The clock
figures are in the record of the first route.
