.. ============================================================================
.. 19_worst_paths.rst: worst paths of the signed-off layout by class
.. ============================================================================

=============================================
Run 19: worst paths of the signed-off layout
=============================================

1. Run
======

``scripts/worst_paths.tcl`` read the ECO layout of run 15 (the DEF that
sign-off judged, SHA-256 4f3041a6...) with the sign-off extraction of that
run at each corner, one session per mode and corner, with only that corner's
libraries loaded. It lists the ten worst paths of each path group, the worst
path of each class and the hold repair cells. The worst slacks equal those of
sign-off in run 15 (func: setup +0.424 ns slow, hold +0.091 ns fast).

A path takes the class of its end unless it starts at a memory output
(memory read), ends at a memory input (address, data, BIST pins), starts or
ends at a port, ends at a scan input, or touches the register file on
``cfg_clk``. The ring read-back registers and the multiplier belong to the
detector, and the ring port B capture registers to the grant loop. In the
tables, launch is the clock-to-output of the start (or, at an input port,
the arrival that its budget gives), logic is the cell delay after it, and
wire the sum of the wire delays, all in ns.

2. Setup at the slow corner, mode func
======================================

The ten worst paths of the ``core_clk`` group are listed below.

=====  ===========  =====  ======  =====  ====  ============================================================
Slack  Class        Launch Logic   Wire   Cells Path
=====  ===========  =====  ======  =====  ====  ============================================================
0.424  detector     0.450  6.912   0.080  33    u_ring.capture_ring[0] to u_diffmul.qi_low[23]
0.445  detector     1.092  6.231   0.107  33    u_ring.u_ring0.a_capture[1] to u_diffmul.iq_low[23]
0.567  detector     0.450  6.779   0.079  32    u_ring.capture_ring[0] to u_diffmul.qi_low[22]
0.604  detector     1.092  6.063   0.107  32    u_ring.u_ring0.a_capture[1] to u_diffmul.iq_low[22]
0.622  detector     0.793  6.329   0.096  29    u_ring.u_ring2.a_capture[4] to u_diffmul.iq_high[22]
0.625  detector     1.072  6.036   0.144  31    u_ring.u_ring3.a_capture[22] to u_diffmul.ii_low[23]
0.631  detector     0.450  6.714   0.079  32    u_ring.capture_ring[0] to u_diffmul.qi_low[21]
0.634  detector     1.072  6.016   0.148  28    u_ring.u_ring3.a_capture[22] to u_diffmul.qi_high[22]
0.639  memory read  6.912  0.561   0.092  2     u_ring.u_ring1.u_macro/A_DOUT[19] to u_ring.u_ring1.a_capture[19]
0.679  detector     1.092  5.995   0.107  32    u_ring.u_ring0.a_capture[1] to u_diffmul.iq_low[21]
=====  ===========  =====  ======  =====  ====  ============================================================

The worst path of each class is listed below.

=============  =====  ===================================================================
Class          Slack  Worst path
=============  =====  ===================================================================
detector       0.424  ring read-back register to the product register of the multiplier
memory read    0.639  ring 1 A_DOUT[19] to its capture register
register       0.757  ``cfg_pretrig[2]`` (cfg_clk) to the lag of context 0 (core_clk)
grant loop     0.780  packetizer context select to the CRC of context 21
port           1.528  ``m_axis_tready`` to the stream output register
memory test    1.656  BIST enable to ``bist_rdata[20]``
memory input   1.717  ingress carrier register to ring 1 A_ADDR[6]
=============  =====  ===================================================================

The ``cfg_clk`` group is led by the counter reads into ``s_axil_rdata``
(+5.771 ns), and the reset ports' bounded paths have more than 8 ns left.

The detector paths are logic: 28 to 33 cells of the 24-bit products after
the read-back register, with at most 0.15 ns of wire. The memory read is the
macro: 6.91 ns of the 8.695 ns period is the ring's clock-to-output with the
5% derate, and the capture register under the DOUT pin adds two buffers and
0.09 ns of wire. No binding path crosses the channel; the longest single
wire in the worst setup paths is 0.064 ns.

3. Hold at the fast corner, mode func
=====================================

The ten worst hold paths of the ``core_clk`` group are listed below.

=====  ============  =====  =====  =====  ====  ============================================================
Slack  Class         Launch Logic  Wire   Cells Path
=====  ============  =====  =====  =====  ====  ============================================================
0.091  memory input  0.187  0.312  0.098  3     u_bist.test_wdata[29] to ring 2 B_BIST_DIN[29]
0.096  port          0.832  0.101  0.047  1     ``scan_in[5]`` to u_diffmul.iq_high[10] (scan input)
0.097  scan chain    0.125  0.045  0.001  1     u_diffmul.stage2_tag[33] to stage3_tag[33]
0.098  scan chain    0.125  0.045  0.001  1     u_diffmul.stage2_tag[32] to stage3_tag[32]
0.099  detector      0.131  0.042  0.000  1     u_diffmul.stage2_tag[24] to stage3_tag[24]
0.100  memory input  0.166  0.271  0.153  4     u_bist.test_mask[23] to ring 2 B_BIST_BM[23]
0.100  detector      0.133  0.043  0.001  1     u_diffmul.stage2_tag[34] to stage3_tag[34]
0.100  detector      0.125  0.045  0.001  1     u_diffmul.stage2_tag[33] to stage3_tag[33]
0.100  detector      0.125  0.045  0.001  1     u_diffmul.stage2_tag[32] to stage3_tag[32]
0.101  scan chain    0.127  0.046  0.001  1     u_diffmul.stage2_tag[31] to stage3_tag[31] (scan input)
=====  ============  =====  =====  =====  ====  ============================================================

The ``cfg_clk`` group holds the AXI4-Lite input ports, from +0.101 ns
(``s_axil_awvalid``) to +0.108 ns. Every worst hold path has been padded to
the repair's margin, which is why so many lie between +0.09 ns and
+0.11 ns. The memory inputs need the most: the BIST data and mask reach the
ring pins from the south band, and the macros' hold of about 0.3 ns at this
corner is what the repair fills.

4. Mode shift
=============

In mode ``shift`` at 40 ns the worst setup is the port ``m_axis_tready`` to
the stream output registers (+20.244 ns at the slow corner), whose 16 ns
tester budget takes most of the period, and the worst hold is the same
BIST-to-ring path as in ``func`` (+0.091 ns at the fast corner), since the
timer checks the data and scan inputs of every scan flop in both modes. The
worst scan chain hold paths are those of section 3.

=====  ======  ==========  ======  ===========================================
Mode   Corner  Check       Slack   Worst path
=====  ======  ==========  ======  ===========================================
shift  slow    setup       20.244  ``m_axis_tready`` to the stream output
shift  slow    hold        0.221   u_bist.test_mask[23] to ring 2 A_BIST_BM[23]
shift  fast    setup       21.755  ``m_axis_tready`` to the stream output
shift  fast    hold        0.091   u_bist.test_wdata[29] to ring 2 B_BIST_DIN[29]
=====  ======  ==========  ======  ===========================================

5. Hold repair cells
====================

The hold repair placed 1,174 cells (prefix ``hold``): 822 buffers and 352
delay cells. Each chain was followed to the load that ends it.

===================================  =====
Chain ends at                        Cells
===================================  =====
memory inputs (address, data, BIST)  610
data inputs of flops                 296
scan inputs of flops                 235
output ports                         33
===================================  =====

In addition, 175 of the 302 input port buffers were sized to delay cells by
the hold repair. The total of 1,349 cells lies within the 1,500 allowed for
in the specification's budget.

6. At a faster clock
====================

Every slack of section 2 falls by about the period's cut, so the detector
products fail first, near 8.27 ns (121 MHz), and the ring read near 8.06 ns
(124 MHz). The detector paths are logic, and the next step would be a
pipeline register inside the multiplier, which adds one cycle of detector
latency and needs an RTL change. The ring read cannot be helped by the
layout, because the macro's clock-to-output is 80% of the period; it would
need a second capture cycle (a multicycle read with its proof) or another
memory configuration. The register and grant loop classes follow at
+0.76 ns and +0.78 ns, and the ports have more than 1.5 ns.

7. Not checked
==============

The classes come from instance names, so a path between two units is
named by its end. The typical corner was run (``build/paths/func_typical.txt``)
but is not tabled here. Slack at a faster clock is an estimate from these
slacks, not a run at that period.
