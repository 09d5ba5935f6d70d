.. ============================================================================
.. 03_first_placement.rst: first placement of the real RTL on the plan floorplan
.. ============================================================================

==========================================
Run 03: first placement of the real RTL
==========================================

1. Design
=========

This run took the RTL as it stood in the working tree (not yet committed) at
``NUM_CONTEXTS = 16`` through synthesis, floorplan, macros, pins, grid, scan
swap, global placement, stitching and detailed placement, with ``make all``
from an empty ``build/``. It took 1 min 49 s on 8 threads.

2. Synthesis
============

Synthesis gave 24,951 cells (23,649 without buffers) and 7,099 registers,
1,227,921 um2 with the memories. The cells by unit are given below; "own"
counts the unit's module alone and "hier" includes its submodules. The
wrappers row gathers the 221 instances of ``bdp_clock_gate``,
``bdp_reset_sync``, ``bdp_sram_ring`` and ``bdp_sram_hist``.

==================  ======  ========  =========  ========  =========
Unit                Inst    Own       Own -buf   Hier      Hier -buf
==================  ======  ========  =========  ========  =========
bdp_contexts        1       5376      5119       5488      5231
bdp_diffmul         1       5327      5219       5331      5223
bdp_peak            1       3694      3547       3823      3676
bdp_packetizer      1       2749      2482       2784      2517
wrappers            221     1119      1028       1119      1028
bdp_readout         1       1030      1004       10429     9803
bdp_regs            1       949       893        1013      957
bdp_stream_out      1       894       818        909       833
bdp_correlator      1       849       849        850       850
rooibos_bdp (top)   1       833       645        24951     23649
bdp_counters        1       638       613        649       624
bdp_bist            1       605       548        605       548
bdp_ring            1       370       366        923       846
bdp_arbiter         1       216       216        218       218
bdp_timebase        1       144       144        144       144
bdp_history         1       79        79         268       250
bdp_ingress         1       79        79         79        79
==================  ======  ========  =========  ========  =========

The plan's estimate was about 32,000 cells with buffers and 5,000 flops. The
netlist has fewer cells (24,951) and more flops (7,099). After placement,
with port buffers, repair buffers, tie cells and the scan-enable tree, the
layout holds 31,081 instances.

3. Floorplan
============

The outline follows from the netlist: cell area with every flop at its scan
twin's area (627,510 um2) plus the six memories (703,579 um2), over 0.53,
gives 2.511 mm2 of core, and a 1.5:1 rectangle of that size is 1940.8 by
1293.9 um. Rounded to whole rows of 3.78 um and sites of 0.48 um this is
342 rows by 4044 sites, 1941.12 by 1292.76 um, at 53.04% (tolerance
0.5 points). The plan's estimate was 346 rows by 4087 sites.

A margin of 10.08 um separates die and core on all sides. It holds the pins
and keeps them off the rails, and it is a whole number of track pitches in
both directions (21 x 0.48 and 24 x 0.42 um), so tracks, sites and rows start
in step. The die is 1961.28 by 1312.92 um (2.575 mm2).

The macros were placed by query from the core edges, as below (core
coordinates in um, lower-left and upper-right corners).

=============  ======  =====================  ======================
Memory         Orient  Lower left             Upper right
=============  ======  =====================  ======================
u_ring0        R0      (254.88, 1069.74)      (940.37, 1289.51)
u_ring1        R0      (1000.80, 1069.74)     (1686.29, 1289.51)
u_ring2        MX      (254.88, 396.90)       (940.37, 616.67)
u_ring3        MX      (1000.80, 396.90)      (1686.29, 616.67)
u_hist0        R0      (166.08, 302.40)       (950.56, 366.76)
u_hist1        R0      (990.72, 302.40)       (1775.20, 366.76)
=============  ======  =====================  ======================

The ring channel is 453.07 um, the top ring row ends 3.25 um under the core
top (the last partial row) and the south band is 302.40 um tall. Both pairs
stand centred on the core's middle line, with column gaps of 60 um (rings)
and 40 um (histories).

4. Placement
============

Placed timing at the slow corner in mode ``func`` (ideal clocks, scan flops,
clock gates, 5% OCV, setup uncertainty) from ``timing.txt``::

    setup WNS (func, slow)            0.000 ns
    setup worst slack                 0.474 ns
    setup TNS                         0.000 ns
    hold worst slack (ideal)         -0.651 ns

The ten worst endpoints, with the cells between start and end:

=======  =====  ==================================  ====================================
Slack    Depth  Start                               End
=======  =====  ==================================  ====================================
0.474    1      u_ring.u_ring1.u_macro/A_DOUT[31]   u_ring.u_ring1.a_capture[31]
0.563    33     u_ring.u_ring0.a_capture[0]         u_diffmul.iq_low[23]
0.595    34     u_ring.u_ring0.a_capture[0]         u_diffmul.qq_low[23]
0.597    33     u_ring.u_ring0.a_capture[0]         u_diffmul.iq_low[22]
0.663    32     u_ring.u_ring0.a_capture[0]         u_diffmul.iq_high[21]
0.666    31     u_ring.u_ring0.a_capture[0]         u_diffmul.iq_high[22]
0.688    31     u_ring.u_ring0.a_capture[0]         u_diffmul.iq_high[23]
0.726    33     u_ring.u_ring0.a_capture[0]         u_diffmul.qq_low[22]
0.748    2      u_ring.u_ring0.u_macro/A_DOUT[2]    u_ring.u_ring0.a_capture[2]
0.752    35     u_ring.u_ring0.a_capture[0]         u_diffmul.qq_high[22]
=======  =====  ==================================  ====================================

The ring read into the capture flops binds, as the plan's budget predicts,
followed by the partial products of ``bdp_diffmul``. Every endpoint meets
the task's target of -0.43 ns, so no path goes back to the RTL owners. On
global-route wires the worst setup slack is +0.663 ns. The worst hold slack
(-0.651 ns) is on memory inputs before hold repair, which is left to the
stage after the clock tree.

The density map (cell area over free row area, 100 um bins) gives these
averages: channel between the ring rows 55%, south band 54%, east strip at
channel height 43%, west strip 0.4%, peak bin 67%. The ingress logic under
the sample pins is small (79 cells), so the west strip stays almost empty.

Global routing, with capacity cut by 0.65 on Metal2, 0.50 on Metal3 and 0.15
on Metal4 and Metal5, overflows that reduced capacity on 315 gcell edges by
729 tracks in all (``congestion.txt``); every such edge still has free tracks
of the full capacity. The overflow sits in the central column, between
x = 950 and 1000 um and y = 300 and 650 um: the mouth of the history column
gap and the gap between the lower rings, through which the detector's
signals climb to the contexts.

The scan swap replaced 7,099 flops. Stitching by location made eight chains
(356 flops on cfg_clk, 963 or 964 on each core_clk chain), with the reset
synchronizers' second stages right behind their first stages. The
scan-enable net was buffered into a tree of 1,289 buffers and inverters over
7,312 SCE pins, fanout 8 at most. The stitched netlist was proved equal to
the RTL (``make ci-equivalence`` passed). The floorplan check passed
24 of 24 rules.

5. Open points
==============

- Hold at the memory inputs and the clock tree are not yet built.
- The scan-enable tree is 17 levels deep; its delay is not timed in either
  mode, since scan_en is held by case analysis in both.
- The timer sees ``core_rst_n`` reaching the contexts through the consensus
  term of the synchronizer's bypass multiplexer (about 6.1 ns, within the
  8.695 ns bound). Functionally the port acts only through the synchronizer
  while ``scan_mode`` is low.
- Static IR drop was not computed.
