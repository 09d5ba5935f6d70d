.. ============================================================================
.. integration.rst: Rooibos-BDP integration notes for the chip
.. ============================================================================

==============================
Rooibos-BDP integration notes
==============================

1. Outline and pins
===================

Rooibos-BDP (``rooibos_bdp``) is a flat hard macro on IHP SG13G2 that turns
the channelizer's 16 carriers into timestamped burst packets on a 32-bit
AXI4-Stream, with its registers on AXI4-Lite. It is built with
``NUM_CONTEXTS`` = 24 and holds six SRAM macros and 42,222 standard cells in
its final netlist, 959 of them spare cells in 39 clusters. Its ports,
registers and packet format are given in the Rooibos-BDP interface
specification, and its design in the Rooibos-BDP block specification.

These notes describe release 1.4: the delivered block in sections 1 to 10
and the compact derivative in section 11. Both are laid out from the same
RTL. Every figure comes from implementation run 36, which read the filled
layouts with the project's own scripts on two extractions of each
(section 7), unless it names another run. The outline and every pin of the
delivered block are those of release 1.0, and its LEF view differs from
release 1.2's only in antenna areas and the TopMetal1 obstructions below.

The outline is listed below in the coordinates of the block's DEF and GDS.

======================  ================================================================
Item                    Value
======================  ================================================================
Die                     2036.16 um by 1365.84 um (2.78 mm2), from (0, 1.26) to
                        (2036.16, 1367.10)
Core (rows)             2016.00 um by 1345.68 um, from (10.08, 11.34) to (2026.08, 1357.02)
Die to core             10.08 um on every side
Placement point         lower left corner of the die (ORIGIN 0 -1.26 in the LEF view)
Orientation             R0 in every view
Layers of the block     signals on Metal2 to Metal5, supply straps and fill on TopMetal1
Layers of the chip      TopMetal2 over the whole outline
======================  ================================================================

Note that the die starts 1.26 um above the origin of the block's own
coordinates. The LEF view accounts for this, and a tool that places the GDS
by itself must apply the same offset. Metal1 to Metal5 are obstructed over
the whole outline in the LEF view. TopMetal1 holds the supply straps of
section 2, which are the VDD and VSS pins of the LEF view, and the block's
fill between them (section 7). The LEF view obstructs TopMetal1 everywhere
outside the straps, so the chip reaches them only from TopMetal2 through
TopVia2. The views and sign-off cover R0 only, in which the west edge faces
the channelizer and the east edge the framer.

The signal pins are listed below by side, as counted in the LEF view, with
the side taken from each pin's position and the layer from its LAYER
statement.

=====  ======  ================================================================  ====  ======================
Side   Layer   Ports                                                             Pins  Span (um)
=====  ======  ================================================================  ====  ======================
west   Metal3  ``smp_*``                                                         37    y 277.20 to 997.08
east   Metal3  ``m_axis_*`` (``m_axis_tid`` has 5 bits)                          40    y 590.52 to 719.04
south  Metal2  ``s_axil_*`` (106), ``tmr_*`` (49), ``bist_*`` (208), scan (18),  385   x 40.80 to 1995.36
               ``core_rst_n``, ``cfg_rst_n``, ``core_clk``, ``cfg_clk``
north          none                                                              0
total                                                                            462
=====  ======  ================================================================  ====  ======================

Each pin is a shape of 0.72 um by 0.2 um on Metal3 or 0.2 um by 0.72 um on
Metal2 at the die edge. The pin pitch is at least 0.84 um on the west and
east edges and 0.96 um on the south edge. ``core_clk`` is at
x = 1038.24 um and ``cfg_clk`` at x = 1047.84 um, under the column gap that
the block's clock trunks climb.

2. Supply
=========

The block's supply pins are its vertical TopMetal1 straps, 4 um wide, which
run over the full core height. They take the Metal1 rails of every row by via
stacks and the Metal5 straps laid over each memory (2 um wide at a 30 um
pitch), which cross the memories' Metal4 supply pins. ``VDDARRAY!`` of the
memories is on ``VDD``. The straps are listed below.

=====  ======  ===============================================  ===================================
Net    Straps  Centre x (um)                                    y (um)
=====  ======  ===============================================  ===================================
VDD    25      70.08 + 80 k, for k = 0 to 24                    11.12 to 1357.24
VSS    25      30.08 + 80 k, for k = 0 to 24                    10.71 to 1357.24, eight to 1357.65
VSS    3       1018.34, and 1020.62 twice (in the column gaps)  77 um and 228 um
=====  ======  ===============================================  ===================================

The two nets therefore alternate every 40 um, and each net has a pitch of
80 um. The short VSS pieces lie in the three column gaps between the
memories, at y = 358.47 to 435.33, 456.75 to 684.81 and 1129.59 to
1357.65 um.

TopMetal2 belongs to the chip and carries no shape of the block. The chip's
horizontal TopMetal2 straps join the block with TopVia2 arrays where they
cross its straps of the same net. A strap that spans the block crosses all 25
straps of its net, so no alignment in x is needed. On a TopMetal2 strap at
least 4 um wide, each crossing holds 2 x 2 TopVia2 cuts (0.9 um cuts at a
1.96 um pitch), which is 0.55 ohm at the kit's 2.2 ohm a cut.

Static IR drop must stay within 3% on each rail over the chip and the block
together, since their drops add. Sign-off's static analysis held every
TopMetal1 strap at the ideal supply over its whole length, at the fast
corner (1.32 V, -40 C), which has the highest workload power, with the power
of each instance in the workload run (52.0 mW). It measured the drops listed
below. The block's share of the 3% is its measured drop, and the chip's
supply path down to the straps has the rest.

==============  =================  ==================================================================
Rail            Worst static drop  Location
==============  =================  ==================================================================
VDD             0.043% (0.57 mV)   ``clkbuf_3_0__f_u_ring__0001_``, (96.46, 952.06) um
VSS             0.039% (0.52 mV)   ``u_readout.u_stream_out.out_data[12]$_DFFE_PP_``, (2017.38, 479.76) um
chip's share    2.95%              down to the block's TopMetal1 straps
==============  =================  ==================================================================

The drop along a TopMetal1 strap between two crossings of the chip's straps
is not in that figure and falls on the chip's share. TopMetal1 has
0.021 ohm a square (technology LEF), which is 5.25 mohm/um on a 4 um strap,
and each strap is 1346 um long. At the fast corner the workload draws
39.4 mA on each rail, 1.58 mA a strap on average, and the most loaded VDD
strap (x = 230.08 um) carries about 3.17 mA. That figure is an estimate,
made by giving the sign-off power of each cell to its nearest VDD strap and
that of each memory in equal parts to the straps above it. With n chip
straps of a net across the block at a pitch P = 1346 / (n - 1) um, a segment
fed at both ends drops I r P^2 / (8 L) at its middle, where I is the strap's
current, r its resistance per um and L its length. Each crossing passes
about I / n through its vias. The added drop on the most loaded strap is
listed below, as a share of 1.32 V.

=============================  ==========  ===============  =========  ================
Chip straps of a net           Pitch (um)  Along TM1 (mV)   Vias (mV)  Added drop
=============================  ==========  ===============  =========  ================
1, at one end of the block     n/a         11.21            1.75       13.0 mV (0.98%)
2, at both ends                1346        2.80             0.87       3.7 mV (0.28%)
3                              673         0.70             0.58       1.3 mV (0.10%)
5                              337         0.18             0.35       0.52 mV (0.04%)
7                              224         0.08             0.25       0.33 mV (0.025%)
=============================  ==========  ===============  =========  ================

The chip must therefore bring at least two TopMetal2 straps of each net
across the block, one near its north and one near its south edge. Five or
more, at a pitch of 340 um or less, keep the added drop near 0.04% and
leave the chip's share almost whole. These figures are estimates, because
the drop has not been computed with the chip's grid in place.

3. Clocks
=========

``cfg_clk`` must be ``core_clk`` divided by two outside the block, with
every rising edge of ``cfg_clk`` on a rising edge of ``core_clk``
(Rooibos-BDP interface specification, section 3.1). The two clocks are timed
as one synchronous system, and no synchronizer lies between them. In scan
shift both run at 25 MHz with aligned rising edges.

The insertion delay of both trees is listed below in ns, from the project's
clock check on the final layout (``make check-clocks``) in mode ``func``
(mode ``shift`` reads the same). Each figure is the mean of the early and
late arrival of the rising edge at a register or memory clock pin, on the
filled reading of section 7, which is the late bound. The corners are slow
(1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C, memories at
-55 C).

=======  ========  ========  ========  ========  ========  ========  =========
Corner   core_clk  core_clk  core_clk  cfg_clk   cfg_clk   cfg_clk   Skew over
         earliest  mean      latest    earliest  mean      latest    both
=======  ========  ========  ========  ========  ========  ========  =========
slow     1.820     1.943     2.059     1.868     1.898     1.927     0.239
typical  1.149     1.231     1.313     1.169     1.185     1.203     0.164
fast     0.757     0.820     0.881     0.784     0.797     0.812     0.125
=======  ========  ========  ========  ========  ========  ========  =========

The largest slew in the clock network, tree cells included, is 0.266 ns at
the slow corner and 0.187 ns at the typical corner, against the limit of
0.3 ns that the block's constraints set at every corner (block
specification, section 11.1).

The port budgets of section 4 count from the mean arrival of each tree,
because the channelizer and the framer exchange data with the block on
unretimed registers. The chip's tree must therefore treat each clock pin of
the block as a sink with the mean insertion of its clock at that corner, so
that the chip's registers on these interfaces are clocked at the block's
mean arrival.

The paths between the two domains are timed in one ``core_clk`` period, so
the two clocks must also reach the block's pins together. If ``cfg_clk``
arrives d later than ``core_clk``, every crossing moves by d. The offset
comes off the setup slack of the paths from ``cfg_clk`` to ``core_clk`` and
off the hold slack of the paths from ``core_clk`` to ``cfg_clk``, and adds to
the other two. The worst slack of each kind in mode ``func`` is listed below
in ns, from ``scripts/budget_slack.tcl`` on the final layout, the smaller of
the two readings of section 7. The last two columns follow from it.

=======  ===========  ===========  ===========  ===========  ===========  ===========
Corner   cfg to core  cfg to core  core to cfg  core to cfg  cfg_clk may  cfg_clk may
         setup        hold         setup        hold         be late by   be early by
=======  ===========  ===========  ===========  ===========  ===========  ===========
slow     2.880        0.609        6.194        0.521        0.521        0.609
typical  5.024        0.346        6.944        0.326        0.326        0.346
fast     6.258        0.217        7.406        0.176        0.176        0.217
=======  ===========  ===========  ===========  ===========  ===========  ===========

At every corner, ``cfg_clk`` may therefore reach its pin from 0.217 ns before
to 0.176 ns after ``core_clk`` reaches its own. Hold at the fast corner
binds in both directions. The late side is 0.023 ns narrower than that of
releases 1.2 and 1.3 (0.199 ns), so a chip tree balanced for those releases
must be checked against it again. The window comes on top of the clock
uncertainties that the constraints already take off (3% of the period for
setup, 0.05 ns for hold).

The same window holds in test mode. Both clocks pulse together in the
capture cycle at 25 MHz, and the functional paths between the domains then
capture as in mode ``func``. ``scripts/test_timing.tcl`` read them in mode
``shift`` (``make test-timing``) on both readings: ``cfg_clk`` may be
0.217 ns early and 0.176 ns late at the fast corner, and the 40 ns period
leaves more than 33 ns of setup slack. During shift no chain mixes the two
clocks.

4. Port budgets and handshakes
==============================

Every input is registered at its pin and every output comes from a register,
except for the three ready inputs below. The budgets are the chip's part of
each path in mode ``func``, counted from the mean arrival of the port's clock
at the block's registers (section 3). An input budget is the latest arrival
of the input after that clock. An output budget is the time that the chip's
path from the pin to its capturing register may take, setup included. The
minimum delays are 0 ns both ways, so an input may change from the clock
edge on, and an output holds until the edge. The block's constraints assume
an ``sg13g2_buf_2`` driving each input and 15 fF on each port. The budgets
are listed below, with the block's own worst slack behind each group, setup
at the slow corner and hold at the fast corner, the smaller of the two
readings of section 7 (``scripts/budget_slack.tcl``, and for the reset row
the view check's timing of the block on the filled reading). That slack is
the margin inside the block and gives the chip nothing beyond its budget.

==============================  =====  ==========================  ======  =======  =======
Ports                           Dir    Clock                       Budget  Setup    Hold
                                                                   (ns)    slack    slack
==============================  =====  ==========================  ======  =======  =======
``smp_*``                       in     ``core_clk``                3.50    +3.228   +0.154
``m_axis_tready``               in     ``core_clk``                4.35    +1.485   +0.189
``m_axis_*`` outputs            out    ``core_clk``                4.35    +2.922   +0.209
``tmr_*``                       in     ``core_clk``                3.90    +3.321   +0.138
``bist_*`` inputs               in     ``core_clk``                3.90    +3.110   +0.101
``bist_rdata``                  out    ``core_clk``                3.90    +2.732   +0.194
``s_axil_*`` inputs             in     ``cfg_clk``                 7.80    +8.042   +0.093
``s_axil_*`` outputs            out    ``cfg_clk``                 7.80    +8.285   +0.149
``core_rst_n``, ``cfg_rst_n``   in     none (asynchronous)         none    +7.875   none
==============================  =====  ==========================  ======  =======  =======

The reset ports have no budget in mode ``func``. Inside the block each
reaches the first stage of its synchronizer within one ``core_clk`` period
(8.695 ns, checked from the pin with no clock latency), and no hold check
applies.

The block's constraints hold every data transition to 1.0 ns and every
clock transition to 0.3 ns, in both modes and at every corner (block
specification, section 11.1). Inside the block the worst transitions are
0.814 ns on data and 0.266 ns on clock nets, at the slow corner with the
fill (section 3 and section 7). The limits assume the driving cell and load
above, and the chip should hold the transitions at the block's input pins to
the same limits.

In test mode (``scan_mode`` at 1, mode ``shift``) both clocks run at 40 ns
and every input, ``scan_en`` and both reset ports included, has 16 ns both
ways, counted like the functional budgets from the mean arrival of its
clock. The tester drives an input at most 16 ns after that arrival and
holds it at least until the arrival, and samples an output 24 ns after it.
``scan_en`` reaches the flip-flops and clock gates of both clocks and is
timed against ``core_clk``, and each reset port against its own clock,
since with ``scan_mode`` at 1 it bypasses its synchronizer and acts on
every register of its domain. The table below gives the block's worst
slack for each test port group in mode ``shift`` from ``make
test-timing``, setup at the slow corner and hold at the fast corner, the
smaller of the two readings.

===============  =====  ==========================  ======  =======  =======
Ports            Dir    Clock                       Budget  Setup    Hold
                                                    (ns)    slack    slack
===============  =====  ==========================  ======  =======  =======
``scan_en``      in     ``core_clk``                16.0    +18.459  +0.693
``core_rst_n``   in     ``core_clk``                16.0    +21.770  +0.138
``cfg_rst_n``    in     ``cfg_clk``                 16.0    +18.876  +0.132
``scan_in``      in     ``cfg_clk`` for chain 0,    16.0    +21.046  +0.253
                        ``core_clk`` for 1 to 7
``scan_out``     out    as ``scan_in``              16.0    +21.481  +0.358
===============  =====  ==========================  ======  =======  =======

The capture cycle therefore needs no more than any shift cycle: ``scan_en``
may fall at the same point of the cycle before the capture edge as any
other input changes, and rise again after it. The capture simulation of
section 6 applies exactly that timing. ``scan_mode`` is static in test mode
and is not timed.

The stream follows AXI4-Stream and the register port AXI4-Lite with one
access at a time (interface specification, sections 7.3 and 8.1). Three
ready inputs act on their handshake at the edge where it happens (block
specification, section 12.4):

* ``m_axis_tready`` selects hold or load of the stream's port register and
  its skid register, one multiplexer level with about 40 loads,
* ``s_axil_bready`` selects hold or clear of the ``bvalid`` register,
* ``s_axil_rready`` selects hold or clear of the ``rvalid`` register.

They reach nothing else, and no output depends on an input in the same cycle
(``m_axis_tvalid`` does not depend on ``m_axis_tready``). ``m_axis_tready``
leaves the smallest setup margin of any port, +1.485 ns at the slow corner,
and the chip's ready path must meet the 4.35 ns budget like the rest of the
stream.

5. Resets
=========

Each reset port is active low and passes a two-stage synchronizer in its own
clock domain, which asserts and releases the domain's internal reset
synchronously (block specification, section 9.2). A port may change at any
time with respect to the clocks. The reset rules at the boundary are listed
below (interface specification, sections 3.2 to 3.4, and block
specification, section 9.3).

==============  ============  ==================================  ===================================================
Port            Clock         Minimum length                      Effect when asserted alone
==============  ============  ==================================  ===================================================
``core_rst_n``  ``core_clk``  3 consecutive ``core_clk`` edges    clears the core and keeps the configuration,
                              with the port low                   samples are dropped, ``m_axis_tvalid`` is 0 and
                                                                  open packets end without trailer, CRC or TLAST
``cfg_rst_n``   ``cfg_clk``   3 consecutive ``cfg_clk`` edges     registers return to their defaults, all carriers
                              with the port low                   are disabled and the contexts in flight finish,
                                                                  the register port takes nothing and an open
                                                                  access ends without a response
==============  ============  ==================================  ===================================================

Both clocks must run during either reset, because no flip-flop resets
without an edge, and the register domain must see a core reset through its
copy of the core's state. If a port is first sampled low at edge k of its
clock, the domain is in reset from edge k+2. If it is first sampled high
again at edge j, edge j+2 is the first functional edge, at which the first
sample can be accepted or the first AXI4-Lite phase can complete. The two
resets may be asserted alone, together or overlapping, in any order. While
the core is in reset or memory test, the register port answers accesses to
the counters and ``CNT_CLEAR`` with SLVERR and keeps the configuration
registers accessible. At power-up both resets must be applied, with both
clocks running, before the first sample or access.

The bench runs ``test=core_reset``, ``test=cfg_reset`` and ``test=resets``
apply each reset alone in mid-traffic and mid-transfer, and both together
from a random state, at these minimum lengths (block specification,
section 13.1). With ``scan_mode`` high each synchronizer passes its port
straight through, and the tester then drives the internal resets directly.

6. Scan and memory test
=======================

Every flip-flop is a scan flip-flop, on eight chains from ``scan_in[i]`` to
``scan_out[i]``. The chains are listed below as the scan shift check
(``make scan-shift``) traced them on the final DEF.

=======  ============  =====  =========
Chain    Clock         Flops  Inverting
=======  ============  =====  =========
0        ``cfg_clk``   356    no
1 to 6   ``core_clk``  1,148  no
7        ``core_clk``  1,149  no
total                  8,393
=======  ============  =====  =========

The total holds 8,362 flip-flops of the design and the 31 spare registers
of section 10.

Shift runs at 25 MHz (40 ns) on both clocks, with aligned rising edges,
``scan_mode`` at 1 and ``scan_en`` at 1. For capture, ``scan_en`` falls
before one edge of both clocks and rises after it, with the budgets of
section 4. In functional operation both controls are 0. No chain mixes the
two clocks, and no lockup latch is needed. The order of each chain is in
the scan netlist and the chain description (section 9).

The final netlist was simulated with the extracted delays of the slow,
typical and fast corners (the fast one on its minimum delays), in mode
``shift``, with every timing check of the cell and memory models active.
The shift simulation (``make scan-shift``) passed on all eight chains at
each corner with every compared bit right. The capture simulation (``make
scan-capture``) loads the memories with known words, shifts a pattern in,
drops ``scan_en`` 16 ns after an edge, applies one capture edge on both
clocks, raises ``scan_en`` 16 ns after it and shifts the response out while
the next pattern shifts in. It applies twelve patterns, each with new values
on the functional inputs. In every six, the third and the sixth pattern hold
``core_rst_n`` low over the capture edge, and the fifth and the sixth
``cfg_rst_n``, from 16 ns after the last shift edge to 16 ns after the
capture edge. It compares every chain bit of each pattern (8,393), the
outputs in each capture cycle (144 bits) and all 2,176 memory words at the
end with the same netlist with no delay but its flip-flops', which switch
2 ns after their clock. Each of the ten memory read ports is captured by
the chains in at least one pattern, and the run fails otherwise. It passes
at all three corners with every one of the 102,444 compared bits and
2,176 memory words right.

Memory test is a functional state on ``core_clk`` and is timed in mode
``func`` with the 3.9 ns budgets of section 4. The protocol of the ``bist_*``
port is given in the interface specification, section 10. ``bist_en``
registered high holds the core as in reset and hands all six macros to the
test bus, and ``bist_sel`` selects one of the four ring memories
(``RM_IHPSG13_2P_512x32_c2_bm_bist``, two ports) or the two history memories
(``RM_IHPSG13_1P_64x64_c2_bm_bist``). The data of a read presented at edge k
is registered on ``bist_rdata`` at edge k+3 and sampled at edge k+4, one
cycle later than a direct read, because it passes through the capture
registers at the macro pins. On leaving memory test the core starts as after
a core reset.

7. Fill, density and antennas
=============================

The block is delivered filled on the layers that it owns. The fill stage
after the ECO rounds places square metal fill of 1.5 um to 5 um on Metal1 to
Metal5, 10 um by 5 um fill on TopMetal1, and Activ tiles in the free area
beside the cells. Metal1 to Metal4 and TopMetal1 carry no fill over the
memories and their 2 um halo. Metal5 is filled over them too, since the
memories draw no Metal5. Every density rule of the block passes with it,
as listed below from the kit's density deck on the filled GDS.

==================================  ===========  =================
Rule                                Limit (%)    Filled (%)
==================================  ===========  =================
AFil.g, global Activ                at least 35  35.75
GFil.g, global GatPoly              at least 15  23.80
M1.j to M4.j, Metal1 to Metal4      35 to 60     35.77 to 39.92
M5.j, Metal5                        35 to 60     45.40
TM1.c, TopMetal1                    25 to 70     37.29
M1Fil.h to M5Fil.h, 800 um windows  at least 25  pass
TM2.c, TopMetal2                    at least 25  0
==================================  ===========  =================

TopMetal2 belongs to the chip, so TM2.c can only be met at the top, and the
chip's TopMetal2 fill may cover the block freely. The chip must place no fill
inside the block's outline on any other layer. The LEF obstructs Metal1 to
Metal5 over the whole die, and TopMetal1 over the whole die except the supply
straps, which are its VDD and VSS pins (section 1). Activ and GatPoly are the
block's. ``make lef-gds-layer`` checks that every TopMetal1 shape of the
filled GDS, fill included, lies under a pin or an obstruction of the LEF
view. The Activ density passes by 0.75 points only, because every row is
filled with cells.

Sign-off's extraction does not see fill. The block is therefore read on two
extractions of the delivered layout, each with the kit's extraction rules
as sign-off applies them (``flow/rc_extract.tcl``). The filled reading draws
every fill shape as a grounded wire, which is the pessimistic reading of
floating fill and the bound for setup and late delays. The bare reading
leaves the fill out, as sign-off does, and bounds hold and early delays,
since a clock net slowed by the fill can also take hold away. Each of the
block's ECO rounds repairs setup, slew and load on the filled reading and
hold on both, and ``make fill-reading`` times the delivered layout in both
modes at the three corners on both readings and fails on any negative slack
and any slew, capacitance or fanout over its limit. Its figures are listed
below in ns.

=======  =======  =============  =============  ============  ============  ==========
Mode     Corner   Setup filled   Setup bare     Hold filled   Hold bare     Worst slew
=======  =======  =============  =============  ============  ============  ==========
func     slow     +0.812         +0.949         +0.270        +0.273        0.814
func     typical  +2.390         +2.400         +0.169        +0.166        0.628
func     fast     +2.986         +2.997         +0.099        +0.093        0.520
shift    slow     +15.969        +16.061        +0.260        +0.270        0.814
shift    typical  +18.502        +18.590        +0.169        +0.166        0.628
shift    fast     +19.995        +20.098        +0.099        +0.093        0.520
=======  =======  =============  =============  ============  ============  ==========

The fill costs 0.137 ns of setup at the slow corner. The worst slew is that
of the filled reading, and no pin of the block has a slew over 1.0 ns in
either reading.

The LEF view gives each signal pin the antenna areas that the chip's router
needs to judge the nets that cross the block's edge: the gate area that an
input drives inside the block (ANTENNAGATEAREA), the diffusion area behind an
output (ANTENNADIFFAREA) and the partial metal and cut areas of the block's
own wire to the pin. In the LEF that ``make views`` wrote from the final
layout, 306 inputs carry a gate area and 152 outputs a diffusion area, and
one input (``smp_valid``) also carries the diffusion area of the antenna
diode at its pin. The largest are 3.8688 um2 of gate on ``core_clk``,
0.7086 um2 of output diffusion on ``scan_out[7]`` and 2.0154 um2 of diode
diffusion on ``smp_valid``. The four address bits that the block ignores
(``s_axil_awaddr[1:0]`` and ``s_axil_araddr[1:0]``) reach no cell and carry
no gate area. Inside the block, sign-off's antenna check passed with no net
over a rule, and the router's own check found none. The kit's antenna deck
was also run on the filled GDS of both layouts in a stricter reading
(``make antenna-strict``), in which a metal level's area counts against a
gate until a diffusion is joined at that level or below. As it stands, the
deck gives a net the limit of a protected gate as soon as any level joins
one. It found no gate over a ratio on either layout.

8. Power
========

The power of the workload run of the bench (``test=workload``, all contexts
busy, 27,613 core cycles) is listed below for every corner that the kit
characterizes, in mode ``func``. The final netlist was simulated without
delays, and each corner read that activity and the filled parasitics in a
session of its own (``make power-corners``). The ungated clock tree takes
the constraints' clock. The activity of 98.4% of all pins comes from the
simulation (run 36). Power is in mW and leakage in uW.

=================  ===========  ========  =========  =======  ========  ========  ======  =======
Cell corner        Memory set   Cells     Cells      Cells    Memories  Memories  Block   Block
                                internal  switching  leakage  internal  leakage   total   leakage
=================  ===========  ========  =========  =======  ========  ========  ======  =======
slow 1.08 V 125 C  slow 1.08 V  14.372    9.177      47.41    11.635    8.28      35.239  55.69
typ 1.20 V 25 C    typ 1.20 V   17.067    11.002     10.61    13.759    1.37      41.839  11.99
fast 1.32 V -40 C  fast 1.32 V  21.060    13.032     23.03    17.636    3.85      51.753  26.88
slow 1.35 V 125 C  slow 1.08 V  23.085    14.851     75.20    11.635    8.28      49.652  83.47
typ 1.50 V 25 C    typ 1.20 V   27.293    17.902     30.65    13.759    1.37      58.984  32.02
fast 1.65 V -40 C  fast 1.32 V  34.260    21.264     94.06    17.636    3.85      73.255  97.91
=================  ===========  ========  =========  =======  ========  ========  ======  =======

At the block's 1.2 V supply the workload takes 35.2 mW at the slow corner,
41.8 mW at the typical corner and 51.8 mW at the fast corner, and the
leakage is highest at the slow corner, 55.7 uW. Over all the kit's cell
sets the highest leakage it models is 97.9 uW, at the fast process at
1.65 V and -40 C, which lies outside the block's supply. Sign-off's own
power at the fast corner is 52.0 mW (section 2).

The kit has no fast-process Liberty at 125 C, so the leakage of a fast part
at high temperature, which would exceed every figure here, is not modelled.
The memories are characterized only at 1.08 V, 1.20 V and 1.32 V, and their
fast set at -55 C, so each corner takes the memory set of its process.

The figures leave out three parts. The simulation has no cell delays, so
glitch power is left out. The power engine gives the memories' output pins
and the logic that they drive no activity, so that switching and the
internal power of those cells are missing. The memories' own switching
column is therefore 0. The 1.35 V, 1.50 V and 1.65 V rows are outside the
block's supply and have no timing.

9. Views
========

``make`` rebuilds the layout from synthesis to the filled GDS, with the
project's own checks and the hand-off views in ``build/views/``, and ``make
signoff`` adds the four-state, clock gate and view checks and the whole
sign-off run. The views are listed below. Netlists, SPEF and GDS are never
committed, and the text views are kept in ``views/`` as generated copies
(``views/compact/`` for the derivative of section 11).

======================================  ===========================================================  =======================  =========
View                                    File                                                         Corners, modes, reading  Committed
======================================  ===========================================================  =======================  =========
layout, memories merged, with fill      ``rooibos_bdp.gds``                                          n/a                      no
abstract with antenna areas             ``rooibos_bdp.lef``                                          n/a                      yes
timing model, late                      ``rooibos_bdp_{slow,typical,fast}.lib``                      three, func, filled      yes
timing model, early                     ``rooibos_bdp_{slow,typical,fast}_early.lib``                three, func, bare        yes
test model, late                        ``rooibos_bdp_test_{slow,typical,fast}.lib``                 three, shift, filled     yes
test model, early                       ``rooibos_bdp_test_{slow,typical,fast}_early.lib``           three, shift, bare       yes
parasitics, late                        ``rooibos_bdp_{slow,typical,fast}.spef``                     three, filled            no
parasitics, early                       ``rooibos_bdp_{slow,typical,fast}_early.spef``               three, bare              no
constraints, stand-alone                ``rooibos_bdp_{func,shift}.sdc``                             both modes               no
routed netlist with scan                ``rooibos_bdp_scan.v``                                       n/a                      no
scan chain description                  ``scan_chains.txt``                                          n/a                      no
======================================  ===========================================================  =======================  =========

Each Liberty model is written in a session of its own with only its corner's
libraries loaded, so that no model takes another corner's delays. A late
model carries the filled reading and bounds setup and late delays, and its
early companion carries the bare reading and bounds hold, early
clock-to-output and the minimum clock tree. The chip reads each pair
together, the late model with ``read_liberty -max`` and the early one with
``read_liberty -min``. The late model alone is optimistic for hold at the
outputs (at the slow corner the block's hold slack at ``m_axis_tvalid`` is
0.753 ns in the filled reading and 0.729 ns in the bare one), and the early
model alone is optimistic for setup. The test models describe mode
``shift``, selected by ``scan_mode`` at 1, which the chip sets by case
analysis. They carry setup and hold arcs on ``scan_en`` and on both reset
ports, and arcs on the scan ports as timed in that mode. The functional
models carry no arcs on ``scan_en`` and ``scan_mode`` and setup arcs only on
the reset ports.

The committed LEF and Liberty copies in ``views/`` are listed as rebuilt
views in the sign-off configuration, so that every whole sign-off run proves
them equal to what the layout gives. The stand-alone constraints name each
clock's reference register literally, in place of the sign-off helper that
the project's constraints call, and give the same worst slack between
registers as the originals within 1 ps at the slow and fast corners.

``make check-views`` reads the LEF and each Liberty model as a black box in
a small wrapper with the port budgets of section 4 and compares the slack,
the clock-to-output and the clock tree delay of every port with the block's
own timing, in both modes at each corner and on both readings. It fails
where a setup, late clock-to-output or maximum clock tree figure of a model
is more optimistic than the filled reading, or a hold, early
clock-to-output or minimum clock tree figure more optimistic than the bare
one, by more than 20 ps, and on a difference of more than 20 ps the other
way. The smallest margin to that tolerance is 11.1 ps, at the setup of
``smp_valid`` at the fast corner in both modes, where the model is 8.9 ps
more optimistic than the block. No port differs by more than that.

The models must be used as follows:

* Clocks must be propagated at the top, since the models hold the block's
  insertion delay as clock tree arcs.
* The setup and hold arcs already carry the block's 5% derate, and the
  clock-to-output arcs do not. The top must derate this macro's cell delays
  by 5%, as the block's own constraints do, and put no further derate on its
  check arcs.
* In the functional models the reset inputs carry setup arcs only. Their
  bound of one ``core_clk`` period is met inside the block with more than
  7.8 ns to spare, and a top that bounds the reset wire should do so up to
  the pin.

10. Spare cells
===============

The delivered block holds 39 spare cell clusters on a 224 um grid over the
logic regions, each with NAND and NOR gates of two to four inputs,
AND-OR-invert gates, XOR, a 2:1 multiplexer, a delay cell, buffers of two
strengths, inverters, an antenna diode and its tie cells (block
specification, section 14.1). The 31 clusters within the clock tree's reach
also hold a scan flip-flop on a ``core_clk`` chain, clocked from the tree
with its D input tied low. The 959 spare cells (31 registers, 702 gates and
diodes and 226 tie cells) take 10,614 um2, 0.39% of the core. Every
spare input is tied within its cluster, and the gate outputs are left open.
A later fix of function can use them with new metal and via masks alone.

Release 1.2 made its counter change in that way on release 1.1's layout,
and the scripts of that change run at commit fa60c80. Release 1.4 carries
the change in its RTL and is laid out anew, so every mask differs from
release 1.2's, while the outline, the pins and the positions of the supply
straps are kept.

11. Compact derivative
======================

The compact derivative is the block for a chip with less room: the same
RTL, ports, clocks, modes, budgets and memories as the delivered block in a
die 17.8% smaller (block specification, section 15). Its views are in
``views/compact/`` and rebuilt into ``build/compact/views/`` (``make
compact``), with the same files, modes and readings as section 9. The
figures below come from run 36, on the derivative's filled layout with the
project's own scripts.

======================  ================================================================
Item                    Value
======================  ================================================================
Die                     1847.04 um by 1237.32 um (2.29 mm2), from (0, 1.26) to
                        (1847.04, 1238.58)
Core (rows)             1826.88 um by 1217.16 um, from (10.08, 11.34) to (1836.96, 1228.50)
Die to core             10.08 um on every side
Placement point         lower left corner of the die (ORIGIN 0 -1.26 in the LEF view)
Cells                   42,420 in the final netlist, 700 of them spare cells in 28 clusters
======================  ================================================================

The pins keep the delivered block's sides, layers and order along each
edge, at the same least pitch (0.84 um on Metal3, 0.96 um on Metal2). Only
their positions follow the smaller outline, so a chip's pin assignment for
the delivered block maps one to one. The chip's wiring to each edge must be
placed again.

=====  ======  =====  ======================  ================================================
Side   Layer   Pins   Span (um)               Note
=====  ======  =====  ======================  ================================================
west   Metal3  37     y 458.64 to 1111.32     centred on the channel, sample ingress
east   Metal3  40     y 720.72 to 849.24      centred on the channel, stream output
south  Metal2  385    x 50.40 to 1797.60      ``core_clk`` at x = 942.72 um, ``cfg_clk`` at
                                              950.88 um
=====  ======  =====  ======================  ================================================

The supply follows section 2 on the smaller outline: 23 VDD straps at
x = 70.08 + 80 k um and 23 VSS straps at x = 30.08 + 80 k um (k = 0 to 22),
4 um wide on TopMetal1 over the full core height, and one short strap of
each net in the 40 um passages beside the history memories (VDD at
x = 19.70 um, VSS at x = 1818.62 um, y = 241 to 322 um). The chip joins them
from TopMetal2 as in section 2.

The clock trees are listed below in ns as in section 3 (``make
check-clocks``, filled reading, mode ``func``; mode ``shift`` reads the
same). The last column gives the range of the capture registers' clock
arrival minus that of their memory port's clock pin.

=======  ========  ========  ========  ========  =========  =================
Corner   core_clk  core_clk  cfg_clk   cfg_clk   Skew over  Capture minus
         earliest  latest    earliest  latest    both       memory pin
=======  ========  ========  ========  ========  =========  =================
slow     1.816     2.029     1.877     1.913     0.213      -0.037 to 0.084
typical  1.138     1.328     1.170     1.197     0.190      -0.023 to 0.091
fast     0.748     0.935     0.782     0.808     0.188      -0.018 to 0.094
=======  ========  ========  ========  ========  =========  =================

The largest clock slew is 0.267 ns and the largest data slew 0.797 ns at
the slow corner with the fill. ``cfg_clk`` may reach its pin from 0.172 ns
before to 0.200 ns after ``core_clk`` reaches its own in mode ``func``
(``scripts/budget_slack.tcl``, fast corner, the smaller of the two
readings; hold binds in both directions), and within the same window in
mode ``shift`` (``make test-timing``: 0.172 ns early, 0.200 ns late at the
fast corner). A chip that may take either layout must keep to 0.172 ns
early and 0.176 ns late.

The port budgets of section 4 hold unchanged. The block's worst slack
behind each group is listed below, setup at the slow and hold at the fast
corner, the smaller of the two readings (``scripts/budget_slack.tcl``).

==============================  =====  ======  =======  =======
Ports                           Dir    Budget  Setup    Hold
                                       (ns)    slack    slack
==============================  =====  ======  =======  =======
``smp_*``                       in     3.50    +3.421   +0.175
``m_axis_tready``               in     4.35    +1.285   +0.132
``m_axis_*`` outputs            out    4.35    +2.816   +0.212
``tmr_*``                       in     3.90    +3.088   +0.182
``bist_*`` inputs               in     3.90    +3.007   +0.127
``bist_rdata``                  out    3.90    +2.990   +0.199
``s_axil_*`` inputs             in     7.80    +8.050   +0.112
``s_axil_*`` outputs            out    7.80    +8.327   +0.128
==============================  =====  ======  =======  =======

The derivative's eight chains hold 8,390 flip-flops, 356 of them on chain 0
(``cfg_clk``). The shift and capture simulations of section 6 pass at all
three corners, with none of the 102,408 compared bits and 2,176 memory words
wrong.

The kit's density deck passes on the derivative's filled GDS with the one
marker of TM2.c, which belongs to the chip: Activ 37.15%, GatPoly 21.22%,
Metal1 to Metal4 38.43% to 39.32%, Metal5 45.00% and TopMetal1 34.98%.

The power of the workload run at every corner of the kit is listed below
as in section 8, from the derivative's netlist with its filled reading
(``make compact-power-corners``, 98.2% of the pins with activity from the
simulation). Power is in mW and leakage in uW.

=================  ===========  ========  =========  =======  ========  ========  ======  =======
Cell corner        Memory set   Cells     Cells      Cells    Memories  Memories  Block   Block
                                internal  switching  leakage  internal  leakage   total   leakage
=================  ===========  ========  =========  =======  ========  ========  ======  =======
slow 1.08 V 125 C  slow 1.08 V  14.633    9.643      48.11    11.635    8.28      35.967  56.38
typ 1.20 V 25 C    typ 1.20 V   17.409    11.533     10.73    13.759    1.37      42.712  12.10
fast 1.32 V -40 C  fast 1.32 V  21.453    13.623     23.25    17.636    3.85      52.738  27.10
slow 1.35 V 125 C  slow 1.08 V  23.500    15.589     76.29    11.635    8.28      50.807  84.56
typ 1.50 V 25 C    typ 1.20 V   27.783    18.744     31.00    13.759    1.37      60.318  32.37
fast 1.65 V -40 C  fast 1.32 V  34.834    22.200     95.11    17.636    3.85      74.767  98.96
=================  ===========  ========  =========  =======  ========  ========  ======  =======

The derivative takes about 0.9 mW more than the delivered block at the
block's supply, in the cells' switching and internal power. Sign-off
computes 52.8 mW and a static IR drop of 0.068% (0.90 mV, VDD) at the fast
corner, against 0.043% for the delivered block. The parts left out are
those of section 8.

12. What was not checked
========================

The points below were not checked or are open, and the chip should plan
for them.

* The memory macros are black boxes in DRC and LVS and were not checked
  inside.
* The equivalence check and sign-off's RTL check compare the netlist with the
  RTL with ``scan_en`` at 0, and the scan outputs are not compared. Scan
  shift is covered by the shift simulation alone.
* 156 of the 27,034 compare points of the RTL check rest on 20,000 random
  cycles rather than a proof (``u_correlator.mismatch_cross_iq[0]`` and
  155 more, delivered block).
* Sign-off's extraction does not see the fill, and its timing is that of
  the unfilled wiring. The project's fill reading (section 7) times the
  filled layout instead, with the fill drawn as grounded wires, and its
  extraction is the kit's rules applied as sign-off applies them, not a
  sign-off of its own. Sign-off's density rules are off, because TM2.c
  belongs to the chip, and the density figures of sections 7 and 11 come
  from the kit's deck run on both filled GDS.
* Mutants 31 and 111 survive sign-off's mutant check, which passes its bars
  with them (96.7% and 95%). Both only open a clock gate more often and
  change no port, and the project's clock gate check failed on RTL copies
  that carry them (run 13).
* The memories' test-port selects (BIST_EN) have no timing check in the
  memories' Liberty. The block times them with its own select check
  (design review, finding E2), and in release 1.4 they change at least
  0.080 ns on the delivered block and 0.126 ns on the derivative after the
  hold window of the pins that they select (fast corner). Releases 1.0 and
  1.1, rebuilt from their commits, fail that check on the second history
  memory, by up to 0.083 ns (release 1.0) and 0.129 ns (release 1.1): a
  chip that holds either carries the hazard at the edges where ``bist_en``
  changes, on entering and leaving memory test and in every scan shift
  cycle.
* The capture simulation applies twelve random patterns, so it exercises
  only the paths that these patterns sensitize. It compares the netlist
  with itself at unit delays, so it finds timing and race faults, not logic
  faults, which the equivalence check covers. It is not a fault coverage
  figure, and no test patterns are delivered.
* Sign-off computes static IR drop at the fast corner (1.32 V) for both
  layouts, with ideal supplies on the whole TopMetal1 straps. The chip's
  grid and the drop along the straps are estimated in section 2, not
  computed. Power at each corner leaves out glitches and the switching
  behind the memory outputs (section 8).
* The test models say in their header that ``scan_mode`` at 1 selects
  them. They hold no Liberty mode definition, so the chip must set the case
  itself.
* Sign-off's crossing check did not search mode ``shift``, and it checks
  structure only.
* Antenna checks cover the block's own nets. Nets that cross the edge depend
  on the chip's wiring and on the LEF view's areas.
* The clock windows of sections 3 and 11 and the slack of sections 4 and 11
  were read on the block alone. Timing of the chip with the block in place
  was not run.
