.. ============================================================================
.. 02_checks_fail.rst: each flow check shown failing on a bad input
.. ============================================================================

======================================
Run 02: flow checks on bad inputs
======================================

1. Purpose
==========

Every check of the flow was run once on an input made wrong on purpose, in
``build/flow/bad`` (never committed), to see it fail. Each bad input is a
copy of a good one with one or two edits; the good input passes.

2. Results
==========

The checks (``make check-floorplan``, ``make check-constraints``, the macro
and grid stages, ``make ci-equivalence``), the edit and the outcome are listed
below. Every bad run ended with a non-zero exit status.

================  ===================================================  =========================================================
Check             Edit to the input                                    Outcome
================  ===================================================  =========================================================
floorplan check   placed DEF: ``u_ring2`` turned from MX to R0,        FAIL ``orientation_u_ring2`` and ``pin_sides``;
                  ``smp_valid`` moved to the south edge                22 passed, 2 failed
constraint check  ``func.sdc``: sample ports spelled ``smpl_*``,       90 faults: 2 queries match nothing, 37 inputs
                  output delay of ``scan_out`` chains 1 to 7 left out  and 7 outputs without delay, 44 untimed ends
macro stage       channel set to 900 um                                stopped: ``u_ring2`` outside the core
macro stage       halo set to 70 um                                    stopped: ``u_ring1`` and ``u_ring0`` closer than the halo
grid stage        Metal4 to Metal5 vias of the memories left out       stopped: VDD cut into 12 parts, each a memory pin
equivalence       stitched netlist: one ``sg13g2_and2_1`` made         proof fails, not equal
                  an ``sg13g2_or2_1``
================  ===================================================  =========================================================

A few lines of the failing floorplan check::

    check of build/flow/bad/placed_bad.def
    FAIL  orientation_u_ring2      R0, planned MX
    FAIL  pin_sides                1 misplaced, such as {smp_valid on south}
    22 passed, 2 failed

and of the failing constraint check::

    mode func, build/flow/bad/func_bad.sdc: 90 faults
    constraint matches nothing: get_ports -filter {direction == input} smpl_*
    output ports missing set_output_delay: scan_out[1]

3. Not checked
==============

The floorplan check's utilization rule reads the synthesized netlist, not
the DEF, so a DEF with wrong cells would pass it; the rule was not tried on a
bad netlist. The layer rule for signal wires above Metal5 had no wires to
look at, since no run is routed yet.
