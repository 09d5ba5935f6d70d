.. ============================================================================
.. 11_whole_signoff.rst: first whole sign-off run on the routed layout
.. ============================================================================

===================================
Run 11: whole sign-off, 24 contexts
===================================

1. Design
=========

The run took the RTL of commit 82034db (``NUM_CONTEXTS`` = 24, ``PRETRIG``
limit 117) from a clean build folder through ``make all backend`` and then
ran the whole sign-off once on the routed layout, in both modes, at the slow,
typical and fast corners. Synthesis gave 28,724 cells (27,298 without
buffers, 8,343 registers). The layout stages took about eight minutes on four
threads, and the sign-off run 28 minutes, 26 of them in DRC.

2. Cause
========

Of 30 checks, 27 passed, 4 had nothing to judge and 3 failed::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
            s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1]
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 2 crossings with no [[crossing]] entry: cfg_rst_n (asynchronous) to
            u_cfg_reset.stage1_n (core_clk), core_rst_n (asynchronous) to u_core_reset.stage1_n (core_clk).
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for rooibos_bdp: run once with --record, and commit it

3. Fix
======

Both design faults were configuration. Address bits [1:0] are ignored by the
specification (interface specification, section 8.1), so they are listed as
unread inputs with that reason. Both reset ports enter only their two-stage
synchronizers, and are listed as reset crossings in mode ``func``. The
figures are recorded by the next whole run.

4. Figures
==========

The table gives sign-off's worst slack per mode and corner, in ns, on the
extracted layout.

======  ============  ==========  ===========  =========
Mode    Corner        Setup WS    Hold WS      TNS
======  ============  ==========  ===========  =========
func    slow          0.636       0.145        0
func    typical       2.398       0.067        0
func    fast          2.994       0.032        0
shift   slow          20.060      0.145        0
shift   typical       21.114      0.067        0
shift   fast          21.710      0.032        0
======  ============  ==========  ===========  =========

Other figures of the run: 38,925 placed cells without fill, 835,722 um2 of
cell area (56.7% of the core with the macros), a die of 2036.16 x
1365.84 um (2.78 mm2), 0 router violations, 0 DRC violations, LVS clean
(memories as black boxes), static IR drop 0.061% (0.73 mV), 43.2 mW in the
workload run, lines and branches 100% covered, mutants 90% (control
95%). The mean clock arrival at the slow corner is 2.004 ns on core_clk and
2.069 ns on cfg_clk, and sign-off reads a clock skew of 0.210 ns and a port
skew of 0.072 ns.

The project's clock check read, on the same layout, insertion delay from
1.745 to 2.112 ns and skew of 0.367 ns over both trees at the slow corner,
and 0.175 ns at the fast corner. The capture registers of the memory ports
were clocked 0.10 to 0.31 ns after their memory's clock pin at the slow
corner, over the local goal of 0.2 ns at 8 of 10 ports. The scan shift
simulation passed on all eight chains.

5. Not run
==========

Metal density was not checked (sign-off's density rules are off, and the
layout has no metal fill). The memories are black boxes in DRC and LVS.
