.. ============================================================================
.. 05_early_signoff.rst: early sign-off of the constraints on the placed DEF
.. ============================================================================

====================================
Run 05: early sign-off
====================================

1. Cause
========

The early sign-off run holds the SDC of each mode to the specification's
limits on a placed DEF. A first run on the stand-in's placed DEF failed the
``sdc`` check on 4 of 21 items: in ``func`` the scan ports had delays that no
``[[timing.port]]`` entry covers, and in ``shift`` every port did, since the
limits give port budgets for ``func`` only. ``constrained`` and
``exceptions`` passed; the reset ports were accepted as bounded by
``set_max_delay`` alone.

2. Fix
======

The SDCs were made uniform per mode, so that two entries in the project's
sign-off configuration cover them: in ``func`` every scan port has 3.9 ns
both ways (on cfg_clk for chain 0, core_clk for the others), and in
``shift`` every port has 16 ns (40% of the 40 ns shift period) both ways.
The entries that the configuration needs are::

    [[timing.port]]
    name = "scan_*"
    modes = ["func"]
    input_ns = [0.0, 3.9]
    output_ns = [0.0, 3.9]

    [[timing.port]]
    name = "*"
    modes = ["shift"]
    input_ns = [0.0, 16.0]
    output_ns = [0.0, 16.0]

3. Figures
==========

On the placed DEF of run 03, with a copy of the configuration that has the
two entries and a stand-in ``design.json`` (both in ``build/``, not
committed), the run ended in SIGNOFF PARTIAL::

    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    figures: timed_endpoints=31606 exceptions=12 excepted_endpoints=7884 max_delays_ns=48.695

With the committed configuration as it stands, the run stops before any
check, because ``design.json`` does not exist yet (SIGNOFF FAIL, every
check an error but ``lock``).

The early run judges no slack and no placement legality; those come with the
whole run on a routed layout.
