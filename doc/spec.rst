.. ============================================================================
.. spec.rst: Rooibos-BDP block specification
.. ============================================================================

================================
Rooibos-BDP block specification
================================

1. Design
=========

Rooibos-BDP is the burst detector and snapshot packetizer of the
ground-station digitizer, built as one flat hard macro on IHP SG13G2. The top
module and the level are both named ``rooibos_bdp``. The channelizer ahead of
the block splits an MF-TDMA return-link uplink into 16 carriers and delivers
one complex sample per ``core_clk`` cycle, with the carriers in fixed
rotation. The block finds the bursts on all carriers by correlating the signs
of differential products with a programmable 32-symbol unique word. It keeps
the last 128 samples of each carrier in ring memories and sends each burst,
with its pre-trigger samples, as a timestamped packet on a 32-bit AXI4-Stream
for the software demodulators. It takes one sample and sends one stream word
per cycle.

The main figures of the block are listed below.

==============  ===========================================================================
Item            Value
==============  ===========================================================================
Process         IHP SG13G2, slow corner 1.08 V and 125 C, hold also at the fast corner
``core_clk``    115 MHz (8.695 ns)
``cfg_clk``     57.5 MHz (17.39 ns), ``core_clk`` divided by two, timed as synchronous
Carriers        16 at 7.1875 Msps each, two samples per symbol
Size            28,828 cells and 8,362 flip-flops at NUM_CONTEXTS = 24, six SRAM macros
Core            2016.00 um by 1345.68 um, 1.5:1, 53.0% starting utilization
Derivative      1826.88 um by 1217.16 um, 1.5:1, 65.0% starting utilization (section 15)
Modes           ``func``, and ``shift`` at 25 MHz
==============  ===========================================================================

The size was first estimated at about 32,000 cells, with NUM_CONTEXTS set
between 12 and 24 to come nearest that figure. The first synthesis at 16 contexts
gave 24,951 cells and the one at 24 gave 28,915 (about 500 cells a context,
most of them in the contexts and the packetizer), so NUM_CONTEXTS is 24, the
top of the range. The RTL of release 1.1 synthesized to 28,724 cells, 27,298
of them without buffers (implementation run 15), and this was the planned
size of the block from then on. The RTL of release 1.4, which adds the
counter change of section 14.3 and the registered settings of section 5.1,
synthesizes to 28,828 cells, 27,337 of them without buffers (implementation
run 36). ``m_axis_tid`` has 5 bits. All other sizes in this
specification are fixed.

The ports, the registers, the packet format and the outcome wherever two
requests meet are given in the Rooibos-BDP interface specification, which is
the contract at the boundary and is not repeated here.

2. Function and data flow
=========================

2.1 Ingress and time
--------------------

Each sample is registered at the west pins. The expected carrier is one more,
modulo 16, than the carrier of the last accepted sample, and the first valid
sample after a core reset or memory test is accepted whatever its index. A
valid sample with any other index is dropped before it reaches a memory and is
counted, and the expected index does not change (Rooibos-BDP interface
specification, section 4.1). All accepted samples are written to the ring,
whether their carrier is enabled or not, because the pre-trigger part of a
window must already be there at the decision.

Each sample takes the value of the 48-bit cycle counter at the edge that
registers it, and ``tmr_load`` loads the counter. A second counter holds the
number of cycles since the last discontinuity and saturates at 4095 (interface
specification, section 4.3).

2.2 Detection
-------------

For each accepted sample the detector forms the exact product x[n]
conj(x[n-2]) and keeps its two signs, zero counting as positive. The sign pair
is shifted into the 32-symbol history of the carrier's sample phase. The
history is correlated with the unique word, and the metric abs(CR) + abs(CI)
is compared with the carrier's threshold. The largest of three consecutive
metrics of the carrier marks the burst at sample m, the earliest on ties, and
the carrier is then held off for the burst length (interface specification,
sections 5.1 to 5.4).

2.3 Contexts and packets
------------------------

A detection claims the lowest-numbered free context, which reads its window
from the ring cut-through, the samples after m as the carrier writes them. One
ring read is granted per cycle for the whole block, by rotating priority. The
packetizer forms each granted word, updates the context's CRC-32 and passes
the word to the output FIFO, and the stream interleaves the packets of
different contexts by TID.

A packet consists of four header words (H0 to H3), the samples of the window
as {I, Q}, a trailer word and the CRC word (interface specification,
section 7.1). Every packet ends with the trailer, which holds the truncation
flag and the number of samples sent. A packet truncated one sample short
therefore cannot be taken for a complete one, in which the trailer count
equals the length in H3.

The settings are held in ``bdp_regs``, the AXI4-Lite slave on ``cfg_clk``, and
the core reads them as levels. The event counters are in the core domain, and
the register file reads them directly (section 9.1).

3. Units
========

The units are listed below, one module per file, with their planned cells. The
counts are estimates until the first synthesis.

====================  ==============================================================================  ======
Unit                  Function                                                                        Cells
====================  ==============================================================================  ======
``bdp_ingress``       port registers, rotation check, sample timestamp                                400
``bdp_timebase``      48-bit cycle counter, discontinuity count                                       300
``bdp_ring``          ring addressing, write counts, read-data capture, overrun detection             1,500
``bdp_diffmul``       signs of x[n] conj(x[n-2]), exact 16x16 products in two stages                  5,000
``bdp_history``       history read, shift and write-back                                              400
``bdp_correlator``    32-symbol correlation and metric                                                900
``bdp_peak``          threshold, largest of three, hold-off, arming                                   1,800
``bdp_contexts``      context pool, claim, sequence numbers, request candidates                       8,000
``bdp_arbiter``       rotating-priority grant, credits                                                600
``bdp_packetizer``    header, sample, trailer and CRC words per context                               3,500
``bdp_stream_out``    output FIFO, port and skid registers                                            500
``bdp_regs``          AXI4-Lite slave and register file (``cfg_clk``)                                 2,500
``bdp_counters``      event counters (``core_clk``)                                                   700
``bdp_bist``          registered memory test bus and read-back select                                 900
wrappers              ``bdp_sram_ring``, ``bdp_sram_hist``, ``bdp_clock_gate``, ``bdp_reset_sync``    300
Total                 before synthesis buffers                                                        27,300
====================  ==============================================================================  ======

These are the estimates made before synthesis. The RTL synthesizes to
28,828 cells with its buffers, 8,362 of them flip-flops. On release 1.1's
netlist hold repair added 1,349 cells against the 1,500 allowed for
(section 11).

4. Detector pipeline
====================

The detector pipeline is listed below, edge by edge, from the edge that
registers the sample (edge 0).

====  ===========================================================================
Edge  Action
====  ===========================================================================
0     sample, carrier and timestamp registered at the port
1     rotation checked, port A of the carrier's ring latches the x[n-2] address
2     x[n-2] captured at the macro pins, x[n] written on port A
3     partial products of Re(n) and Im(n)
4     sign pair registered, the history memory latches the slot address
5     history captured, the shifted history written back to the slot
6     correlation sums CR and CI
7     metric and threshold flag
8     comparison over the three metrics of the search, decision
9     context claimed
====  ===========================================================================

The decision and the claim must come at most 9 edges after the sample that
decides them, because the pre-trigger depth of the ring rests on it. The next
sample of the same carrier is registered 16 edges later at the earliest, and a
claim at edge 9 therefore comes before the carrier writes anything beyond the
deciding sample. Each further 16 edges of latency would let one more sample
into the ring before the context exists and take one sample off the usable
pre-trigger depth (section 5.3). An RTL assertion holds the bound.

The write-back at edge 5 goes from the history memory's DOUT through the shift
multiplexer to its DIN in one cycle, and the correlator uses the captured
history with the new sign pair. The arming count of each carrier (interface
specification, section 5.3) keeps unwritten and stale history words away from
the decisions, and the memories need no initialization.

5. Detection, claim and window
==============================

5.1 Claim
---------

The decision takes the carrier's next sequence number and claims the
lowest-numbered free context. The context takes the pre-trigger count P, the
burst length L, the mark m with its timestamp and metric, and the
discontinuity count of sample m. P and L are registered beside the mark at
the decision edge, which also loads the carrier's hold-off from the same L,
and the claim one edge later reads those copies. A register write that
lands between the two edges then changes neither the window nor the
hold-off of that detection. With no free context the detection is counted
as dropped and its sequence number is still used, which shows software the
gap. A context is free again after the grant of its CRC word and can be
claimed from the next edge.

5.2 Window and timestamp
------------------------

The window is cut to the samples written since the last core reset or memory
test (interface specification, section 6). The header timestamp is
ts(m) - 16(m-f), which is exact while a sample arrives in each cycle, as the
channelizer's 16 x 7.1875 Msps = 115 Msps gives in operation. The
estimated-timestamp flag is set when the window reaches back past the last
discontinuity. The reach is at most 16 x 117 = 1872 cycles, well inside the
4095 at which the discontinuity count saturates.

5.3 Pre-trigger limit
---------------------

``PRETRIG`` is limited to 117, and a larger value is stored as 117. With the
deciding sample at edge 0, the limit follows from the steps below.

* The decision uses the metric of sample t+2, and m is t, t+1 or t+2. The
  carrier has therefore written at most up to sample m+2 at the claim.
* With P at most 117, the first sample m-P is overwritten by sample m-P+128,
  which is at least m+11. That is the ninth sample of the carrier after m+2,
  registered at edge 144 at the earliest.
* The context is claimed by edge 9, and its header words are ready from
  edge 10. Its first sample word is its fifth grant, after H0 to H3. While the
  stream takes a word in each cycle, each grant comes within
  ``NUM_CONTEXTS - 1`` grants to other contexts. The ring then latches the
  first sample's address by edge 9 + 5 x ``NUM_CONTEXTS``, which is edge 129
  for 24 contexts.

The first sample is therefore read before it can be overwritten whenever the
stream is ready, with every context requesting. The limit of 117 is the
largest for which this holds at 24 contexts (a limit of 118 gives edge 128,
before edge 129). Under backpressure a context can still lose its first
sample, and the overrun rule of section 7.2 then truncates the packet, so no
wrong sample is sent.

The overrun check of a context is active from the edge of its claim. The claim
sets the lag of the context from the write count of the carrier, and a window
whose first sample is already overwritten starts truncated. With ``PRETRIG``
at most 117 this cannot occur, and an RTL assertion holds it.

6. Grant loop
=============

6.1 Request candidates
----------------------

Each context has one request register, which is set when the context will have
a word at the next grant. In each cycle every context forms two candidates
combinationally from its state registers, which already hold the effect of its
last grant, and from its carrier's write state in that cycle:

* the idle candidate, set if the context will have a word at the next edge
  when it is not granted in this cycle,
* the served candidate, set if the context will still have a word at the next
  edge when it is granted in this cycle.

The grant of the cycle selects one of the two for each context, and only the
selected one is registered. The loop is then the request register, the
rotating-priority arbiter over ``NUM_CONTEXTS`` requests and one 2:1
multiplexer per context. Pointer increments, the burst-end and overrun checks
and the CRC updates are registered beside the loop and reach it only through
the candidates of the next cycle. The look-ahead must not be registered on its
own, because a request taken from state two cycles old gives a lone context
one grant too many.

A context has a word while it is in its header, while its next sample is
written and not lost (section 7), and when its trailer or CRC word is due.

6.2 Arbiter
-----------

The arbiter grants at most one request per cycle, and only while credits
remain (section 7.3). The context granted drops to the lowest priority. Each
word takes one grant, and a context with a word ready is granted within
``NUM_CONTEXTS - 1`` grants to other contexts. The grant drives the read
address of the granted context onto B_ADDR of all four rings, and only the
ring of its carrier gets B_MEN and B_REN. Header, trailer and CRC words take a
grant with no ring read.

7. Ring access and output path
==============================

7.1 Ring timing
---------------

The use of one ring slot around the write of sample j of carrier c is listed
below, with edge 0 the edge that registers sample j. A grant latches its
address at the edge after the arbitration.

====  ====================================  ======================================
Edge  Port A                                Port B
====  ====================================  ======================================
0     sample j registered at the port       a context whose next unread sample
                                            is j-128 counts it as lost
1     read address of x[j-2] latched        last edge at which a grant can latch
                                            the slot for sample j-128
2     sample j written into slot j mod      the slot is never latched at this edge
      128, x[j-2] captured
3     unused (the ring's next sample        first edge at which a grant can latch
      comes at edge 4 at the earliest)      the slot for sample j
====  ====================================  ======================================

A context therefore reads a slot no earlier than the edge after its write.
Consecutive accepted samples go to different rings and different history
memories, and no macro gets a read and a write at the same edge, with or
without valid gaps.

7.2 Lost-slot rule
------------------

A context's oldest unread slot counts as lost from the edge at which the
sample that will overwrite it is registered, two edges before the write. Each
context counts its lag, the accepted samples of its carrier from its next
unread one on. The lost term in the candidates is an acceptance of a sample of
the same carrier that takes the lag past 128. A request registered at edge 1
or later therefore never points at the slot, and port B neither latches the
address that port A writes at the same edge nor returns a newer sample in
place of an older one. The context then stops, sends its trailer with the
truncation flag and the number of samples sent, and ends with the CRC.

The two-port macro has no conflict handling, and its behavioural model returns
the old word on a collision. A simulation would therefore not show a
violation, and RTL assertions hold both rules.

7.3 From grant to port
----------------------

The path of a granted word is listed below, with edge g the edge at which the
ring latches the read address. The arbitration that grants the word runs in
the cycle before edge g.

=====  =======================================================================
Edge   Action
=====  =======================================================================
g      read address latched at the carrier's ring (sample words)
g+1    read data captured at the macro pins
g+2    word formed (header, sample, trailer or CRC), context CRC updated
g+3    word written into the output FIFO
g+4    word in the port register, on ``m_axis_tdata``, with the FIFO empty
=====  =======================================================================

The output FIFO has seven entries, and with the skid register it holds the
eight words allowed beyond the port register. The arbiter holds seven credits,
one for each FIFO entry. A grant takes one, and a word leaving the FIFO
returns it. While the stream is ready a credit comes back at edge g+4 and can
be spent by the arbitration that ends at edge g+5, so a grant in each cycle
needs five credits, and seven leave two spare.

``m_axis_tready`` reaches only the hold or load select of the port register
and of the skid register, one multiplexer level with about 40 loads. A word
refused at an edge stays on the port, and the word that the FIFO released in
the same cycle is kept in the skid register. No other input reaches logic
beyond its port register.

8. Memories
===========

The six macros and their use are listed below. They are instantiated only
through the wrappers ``bdp_sram_ring`` and ``bdp_sram_hist``.

==============  ================================  ==============================  ===============================
Instance        Macro                             Contents and addressing         Port use
==============  ================================  ==============================  ===============================
``u_ring0`` to  RM_IHPSG13_2P_512x32_c2_bm_bist   carrier c in ring c[1:0],       A reads x[n-2] at edge 1 and
``u_ring3``                                       word {c[3:2], n mod 128},       writes x[n] at edge 2, B serves
                                                  data {I, Q}                     the contexts
``u_hist0``,    RM_IHPSG13_1P_64x64_c2_bm_bist    even carriers in ``u_hist0``,   read at edge 4, shifted
``u_hist1``                                       odd in ``u_hist1``, word        history written at edge 5
                                                  {c[3:1], phase}, 32 symbols
                                                  of 2 bits
==============  ================================  ==============================  ===============================

Each history memory uses 16 of its 64 words, with address bits [5:4] at 0. All
A_DLY and B_DLY pins are tied to 1, as the datasheet of the macros requires,
and functional writes set all bits of the write mask.

Each DOUT pin has a capture register placed at the pin, on the same clock-tree
leaf as the macro's clock pins (local skew goal 0.2 ns). The capture registers
hold data only, have no reset and capture in all modes, memory test included.
The memory contents are undefined after power-up and stale after a core reset
or memory test, and the write count of each carrier and the arming count keep
such words away from decisions and packets.

In memory test (``bist_en`` registered high) the core is held as in reset, and
each macro takes the test bus on its BIST pins with BIST_EN high. Each BIST
clock pin is on the same leaf as the macro's functional clock pin.
``bdp_bist`` selects a read from the capture registers one cycle after the
macro output. A test read therefore takes four cycles (interface
specification, section 10). A single-cycle path from a ring's DOUT to
``bist_rdata`` at the south pins cannot close (section 11).

The memories' Liberty gives BIST_EN no timing check, although it selects
between a port's functional and test pins in front of the port's input
latches. The block times it as the pins that it selects: at each port,
BIST_EN changes after the latest hold requirement and before the earliest
setup requirement of those pins, at the same clock edges (section 13.3).
The hold requirement of the kit's data pins ends up to 1.08 ns after the
clock pin at the slow corner. In function ``bist_en`` changes only on
entering and leaving memory test, but in scan shift the register that
drives BIST_EN takes a new bit in every cycle, and the memories are clocked
with the chains' bits on their pins. A select that changes inside the
window lets the port take either set of pins at that edge (design review,
finding E2).

The clock tree stage therefore puts delay cells (``sg13g2_dlygate4sd3_1``) in
front of each select, one at a time after hold repair, until the select
changes at least 0.2 ns after that window at the slow and the fast corner on
the placement's wire estimate. In the base of release 1.2 the history
memories' selects have one and two such cells, the ring memories' one or
none. The select check of section 13.3 then holds the final layout to the
window at three corners in both modes.

9. Clocks, resets and modes
===========================

9.1 Clocks
----------

``core_clk`` has a period of 8.695 ns and ``cfg_clk`` 17.39 ns, and each
rising edge of ``cfg_clk`` falls on a rising edge of ``core_clk``. The two
clocks are timed as one synchronous system, with no synchronizer between them.
Paths between the domains are timed in one ``core_clk`` period, which requires
the two trees to be balanced to each other. A ``cfg_clk`` cycle spans two core
cycles, and core logic that acts on a configuration event (a counter clear)
acts in the first core cycle only.

The clock targets are listed below.

==================  ===========================================================================
Item                Target
==================  ===========================================================================
Setup uncertainty   3% of the period, 0.261 ns and 0.522 ns
Hold uncertainty    0.05 ns
On-chip variation   5%
Insertion delay     at most 2.7 ns on each clock at all corners
Skew                at most 0.6 ns on each clock at all corners, macro clock pins included
==================  ===========================================================================

Port delays count from the mean clock arrival at the registers, because the
channelizer and the framer exchange data with the block on unretimed registers
on the balanced tree of the chip.

9.2 Resets
----------

Each reset port has a synchronizer in its own domain (``bdp_reset_sync``), two
flip-flops without asynchronous clear, the second of which drives the domain's
internal reset. Both the assertion and the release of the internal reset are
synchronous. All functional flip-flops reset synchronously from it, except the
capture registers at the macro pins, which have no reset. The flip-flops of
the kit all have an asynchronous clear pin (RESET_B), which is tied high
throughout the block.

Both edges are synchronous because a flip-flop that the other domain reads
must change only on an edge that timing covers. A reset that asserts
asynchronously changes at any moment and reaches the D inputs of registers
that the other domain samples on a path that timing does not cover. With both
edges synchronous the internal reset is a flip-flop output, and all paths from
it are timed at both corners like any data path.

The minimum reset length is three edges of the domain's clock with the port
low and both clocks running (interface specification, section 3.2). The two
synchronizer stages take two of them. With the third, the core's registered
reset state stays up over two consecutive core edges, one of which is a
``cfg_clk`` edge. The copy in the register domain then always records a core
reset. ``cfg_rst_n`` has the same length in ``cfg_clk`` edges. The clocks must
run during reset, because no flip-flop resets without an edge.

9.3 Reset of one domain
-----------------------

``core_rst_n`` alone clears the core and keeps the configuration.
``cfg_rst_n`` alone returns the registers to their defaults, in which all
carriers are disabled. Detection stops, and the contexts in flight finish.
While a domain is in reset its ports accept nothing (interface specification,
sections 3.3 and 3.4).

The core side has no commit events, and the 64-bit unique word takes effect as
one value when ``UW_HI`` is written. The register file holds a copy of the
core's reset and memory test state, registered at each ``cfg_clk`` edge. While
the copy shows either, an access to a counter or to ``CNT_CLEAR`` is answered
with SLVERR, and the configuration registers stay accessible.

9.4 Modes
---------

There are two timing modes. In ``func``, ``scan_mode`` and ``scan_en`` are 0
by case analysis. Memory test is a functional state and is timed in ``func``.

In ``shift``, ``scan_mode`` is 1 by case analysis and both clocks run at
40 ns (25 MHz) with aligned edges. ``scan_en`` is left free, so the mode
times the shift cycles (``scan_en`` high), the capture cycle (``scan_en``
low, both clocks pulsing once) and the change of ``scan_en`` itself at every
SCE pin and clock gate test pin. One mode serves both, because shift and
capture run on the same tester clocks and a separate capture mode would
time the same paths again. With ``scan_mode`` at 1 each reset port bypasses
its synchronizer and acts on every register of its domain, so
``core_rst_n`` and ``cfg_rst_n`` get the tester's input budget in this mode
like any other input, with setup and hold checks. The budgets of the test
ports are given in the integration notes, section 4.

10. Clock gating and scan
=========================

Clock gates use the wrapper ``bdp_clock_gate`` over ``sg13g2_slgcp_1``, with
SCE driven by ``scan_en``, which holds all gates open during shift. A gate
serves each context, each register group and each pipeline stage that holds
its data.

In functional mode a gated clock pulses only in cycles in which its enable is
asserted. The gate of a register field is enabled only by a register reset
and by a write that selects at least one byte of the field, so a write to
``BURST_LEN`` with only ``wstrb[3:2]`` set leaves its clock stopped.

All flip-flops are scan flip-flops, on eight chains from ``scan_in[i]`` to
``scan_out[i]``. Chain 0 holds the ``cfg_clk`` flip-flops and chains 1 to 7
the ``core_clk`` ones. No chain mixes the two clocks, and no lockup latches
are needed. ``scan_mode`` makes each reset synchronizer pass its port straight
through, and the tester then controls the internal resets directly. The seven
core chains are balanced, and the chain lengths and order come from the scan
netlist.

11. Timing budgets
==================

The binding paths at the slow corner are listed below. Figures from the
Liberty data of the kit are taken at 0.1 ns to 0.2 ns of clock slew and 5 fF
to 10 fF of load. The ring macro gives 6.62 ns from CLK to DOUT (6.95 ns with
the 5% derate) and the history macro 5.22 ns (5.48 ns derated). The scan
flip-flop has 0.45 ns from clock to Q and 0.31 ns of setup. A remainder that
holds logic is divided by 1.05 and given at nominal delay. The last column is
the measured worst setup slack of each path in ns, at the slow corner in mode
``func``, on the layout of run 15 with the parasitics that sign-off extracted
for that run (run 19). ``scripts/budget_slack.tcl`` reads it with the
timer's path search between the named start and end points, and the same
search over all paths gives sign-off's worst slack (+0.424 ns setup and
+0.222 ns hold at the slow corner).

=========================================  ==========================================  =========  ==============  ======
Path                                       Derivation (ns)                             Budget     Basis           Slack
=========================================  ==========================================  =========  ==============  ======
ring DOUT to capture register              8.695 - 0.261 - 6.95 - 0.31                 1.17 ns    kit's Liberty   +0.639
history DOUT to capture register           8.695 - 0.261 - 5.48 - 0.31                 2.64 ns    kit's Liberty   +1.155
history DOUT through the shift to DIN      8.695 - 0.261 - 5.48                        2.95 ns    kit's Liberty   +3.676
ring capture and select to multiplier      (8.695 - 0.261 - 0.45 - 0.31) / 1.05        7.31 ns    kit's Liberty   +0.424
grant loop, request register to itself     (8.695 - 0.261 - 0.45 - 0.31) / 1.05        7.31 ns    kit's Liberty   +3.420
packetizer context to CRC register         (8.695 - 0.261 - 0.45 - 0.31) / 1.05        7.31 ns    kit's Liberty   +0.780
grant to ring B_ADDR                       (8.695 - 0.261 - 0.45) / 1.05               7.60 ns    kit's Liberty   +1.860
between ``cfg_clk`` and ``core_clk``       (8.695 - 0.261 - 0.45 - 0.31) / 1.05        7.31 ns    kit's Liberty   +0.757
capture register to ``bist_rdata``         (8.695 - 0.261 - 0.45 - 0.31) / 1.05        7.31 ns    kit's Liberty   +3.565
``smp_*`` pins to port register            8.695 - 0.261 - 3.5                         4.93 ns    targets         +3.494
port register to ``m_axis_*`` pins         8.695 - 0.261 - 4.35                        4.08 ns    targets         +3.364
``m_axis_tready`` to hold select           8.695 - 0.261 - 4.35                        4.08 ns    targets         +1.528
``tmr_*`` and ``bist_*`` pins              8.695 - 0.261 - 3.9                         4.53 ns    targets         +2.690
``s_axil_*`` pins                          17.39 - 0.522 - 7.8                         9.07 ns    targets         +7.978
=========================================  ==========================================  =========  ==============  ======

The worst path of the block runs from the register that selects the ring of
the sample x[n-2] through the capture multiplexer and the partial products of
``bdp_diffmul`` (33 stages), and the ring read follows it. The measured clock
to DOUT of the ring macro on that read is 6.91 ns with the derate, against
the 6.95 ns above. The crossing row gives the ``cfg_clk`` to ``core_clk``
direction, and the paths from ``core_clk`` to ``cfg_clk`` leave +5.771 ns.
The ``tmr_*`` and ``bist_*`` row is bound by the ``bist_rdata`` outputs, and
the inputs of that row leave +3.200 ns.

The ring read leaves 1.17 ns for wire and local skew, and about 0.57 ns if the
full 0.6 ns of skew fell on it. The capture registers therefore sit under the
DOUT pins, on the clock leaf of the macro, where they are clocked -0.008 ns
to +0.167 ns from the macro's clock pin over the three corners on the layout
of run 15. The same path to ``bist_rdata`` at the south pins would need about
1.55 mm of route and a 10-way select in 1.17 ns and misses by about 0.3 ns,
which is why the test read takes a second cycle from the capture registers.
The DIN and address setup of both macros is negative in the Liberty data
(about -0.6 ns to -0.9 ns), and the budgets do not count it.

The port budgets run to or from the port register, setup and clock to Q
included, with the port register's clock at the mean arrival of its tree. Any
offset from that mean counts against the budget. Minimum input and output
delays are 0 ns.

The macro inputs need hold repair. Their address and data hold is about 0.8 ns
to 1.05 ns at the slow corner and about 0.3 ns at the fast corner (Liberty
data of the kit), and about 1,500 delay cells were allowed for. The layout of
run 15 holds 1,174 hold buffers, of which 610 end at memory inputs, 296 at
other data inputs, 235 at scan inputs and 33 at output ports, and hold repair
sized 175 of the 302 input port buffers to delay cells, which makes 1,349 in
all. Placed timing must come within 5% of the period (0.43 ns) before
routing. On the netlist of run 15 it met setup at placement, with a worst
slack of +0.425 ns.

11.1 Transition limits
----------------------

Every layout stage, check and sign-off mode reads ``constraints/limits.sdc``
after the mode's own constraints. Synthesis does not read it, so the netlist
and the outline that is sized from its area stay those of release 1.0. The
limits below hold at every corner, and the slow corner binds.

=============  =======  =====================================================================
Nets           Limit    Reason
=============  =======  =====================================================================
data           1.0 ns   20% under the 1.263 ns point of the slow Liberty's tables, so that no
                        delay or check is read from the last step of 1.24 ns up to 2.507 ns
clock          0.3 ns   keeps the change of clock to Q and setup with edge rate to about
                        0.08 ns at the slow corner, inside the skew budget
=============  =======  =====================================================================

The data limit is 11.5% of the ``core_clk`` period. Between 0.1 ns and 0.3 ns
of clock slew, the scan flip-flop's clock to Q changes by about 0.08 ns at the
slow corner (``sg13g2_sdfrbpq_1``, 23 fF), against the tree's skew bound of
0.10 ns and the local goal of 0.2 ns at the capture registers (section 11).
Sign-off holds the register clock pins to 150 ps at the typical corner in
addition. The placement, clock tree and routing stages repair to both limits,
each with a fifth of the limit in hand, and the ECO rounds repair what the
extraction with fill still shows over them. The trees that carry a tie cell's
level to the reset pins of registers without a reset are constant, and the
repairs do not see their edges, so the flow sizes their cells by load
(``flow/tie_nets.tcl``). On the layout of release 1.0, 832 cell inputs were
over 1.0 ns at the slow corner, the worst at 2.08 ns. On that of release 1.1
none is, in either reading of the fill, and the worst is 0.915 ns
(implementation run 22).

12. Floorplan
=============

12.1 Outline
------------

The outline is a 1.5:1 rectangle, wide along the west-to-east data flow.
Utilization is the cell area of the netlist at floorplan, scan flip-flops
included, plus the macro area, over the core area. The floorplan script
sizes the core from the frozen netlist by the steps below (floorplan report
of run 15).

* The macros take 4 x 150,650 + 2 x 50,489 = 703,579 um2, from the LEF sizes
  of 685.49 um by 219.77 um (rings) and 784.48 um by 64.36 um (history).
* The netlist has 732,183 um2 of cells, with each of its 8,343 flip-flops
  counted at the area of its scan twin, so the core needs
  1,435,762 / 0.53 = 2,708,985 um2.
* A 1.5:1 rectangle of that area is 2015.81 um wide and 1343.87 um high. The
  height is 355.5 rows of 3.78 um, rounded to 356 rows (1345.68 um), and the
  width is 4199.6 sites of 0.48 um, rounded to 4200 sites (2016.00 um).
* The core area is then 2,712,891 um2, the starting utilization 52.9%
  (within the 0.5 points that the script allows) and the ratio 1.498:1.

A margin of 10.08 um on every side, a whole number of track pitches in both
directions (21 x 0.48 um and 24 x 0.42 um), gives a die of 2036.16 um by
1365.84 um (2.78 mm2). After routing, the cells without fill take 838,661 um2,
56.8% of the core with the macros (run 15).

The delivered block of release 1.4 keeps this outline, which the settings
fix at 4200 sites by 356 rows, so that it replaces release 1.2 in place. Its
netlist takes 734,587 um2 with every flip-flop at its scan twin, a starting
utilization of 0.5301 without the spare cells and 0.5340 with them
(implementation run 36).

12.2 Macro placement
--------------------

The macros form two facing rows of rings around a central channel, with the
history memories below them. In R0 the signal pins are on the macro's south
edge, and the bottom ring row is mirrored (MX) so that its pins face north
into the channel. The floorplan script finds each macro by query and places
it from the core edges, with each offset rounded down to whole sites and
rows:

* each pair is centred on the core's middle line across its column gap of
  60 um (rings) or 40 um (history),
* the top ring row lies at the core top less the ring height,
* the lower ring row lies 450 um of channel and one ring height below it,
* the history row lies 30 um and one history height below the lower rings.

The positions in the final DEF of run 15 are listed below. Its UNITS line
gives 1000 database units per micron. The DIEAREA runs from (0, 1.26) to
(2036.16, 1367.10) um and the first ROW starts at (10.08, 11.34) um, so a core
coordinate is the DEF coordinate less (10.08, 11.34) um. The DEF writes R0 as
N and MX as FS.

=======================================  ===========  ====================  ====================
Instance                                 Orientation  Core lower left (um)  DEF lower left (um)
=======================================  ===========  ====================  ====================
``u_ring.u_ring0.u_macro``               R0           (292.32, 1122.66)     (302.40, 1134.00)
``u_ring.u_ring1.u_macro``               R0           (1038.24, 1122.66)    (1048.32, 1134.00)
``u_ring.u_ring2.u_macro``               MX           (292.32, 449.82)      (302.40, 461.16)
``u_ring.u_ring3.u_macro``               MX           (1038.24, 449.82)     (1048.32, 461.16)
``u_history.u_hist0.u_macro``            R0           (203.52, 355.32)      (213.60, 366.66)
``u_history.u_hist1.u_macro``            R0           (1028.16, 355.32)     (1038.24, 366.66)
=======================================  ===========  ====================  ====================

12.3 Channels and regions
-------------------------

The gaps between the macros at this outline are listed below.

=========================================  ====================  ===============================================
Gap                                        Width                 Use
=========================================  ====================  ===============================================
central channel, between the ring rows     453.07 um             capture registers, contexts, arbiter, ingress
column gap between the rings               60.43 um              clock trunk, detector to contexts
column gap between the history memories    40.16 um              clock trunk, detector to contexts
history row to bottom ring row             30.14 um              buffers (no pins on either side)
top ring row to core top                   3.25 um               none (less than a row)
west strip (beside rings, history)         292.32 um, 203.52 um  sample pins, clock and detector signals
east strip (beside rings, history)         292.27 um, 203.36 um  packetizer, output FIFO, stream pins
south band, below the history memories     355.32 um             detector, registers, timer, memory test
=========================================  ====================  ===============================================

The channel is 450 um wide because it lies between two rows of 1,504 ring pins
and holds most of the flip-flops. At 300 um it would have held about 14,500 of
the 27,300 unit cells and 3,500 of the 5,000 flip-flops, starting near 60% to
66% and reaching 70% to 80% after the clock tree and repair, while the south
band sat near 30%. At 450 um, with the packetizer and the output FIFO in the
east strip, the channel and the south band were both estimated to start near
45%. Ingress sits at the west end of the channel, under the sample pins. The
history pins face the south band, where the registers, timer and memory test
logic sit beside their south pins. Macro halos keep cells out of gaps without
pins.

The measured cell density of each region is listed below. It is the area of
the cells inside the region, fill excluded, over the row area inside it, on
the detailed placement and on the final layout of run 15, as
``scripts/region_density.py`` computes it from the DEF. The regions together
cover every row of the core.

=========================================  ==============  ======  ======  ===============
Region                                     Row area (um2)  Placed  Routed  Plan (estimate)
=========================================  ==============  ======  ======  ===============
central channel                            638,858         57.3%   60.7%   45%
column gap between the upper rings         12,237          0.0%    0.0%
column gap between the lower rings         12,237          1.3%    2.6%
column gap between the history memories    2,286           2.6%    5.1%
west strip                                 282,208         19.4%   19.9%
east strip                                 282,185         33.3%   35.2%
south band                                 710,359         38.1%   41.4%   45%
history row to bottom ring row             32,806          0.8%    1.4%
all rows of the core                       1,973,356       39.8%   42.5%
=========================================  ==============  ======  ======  ===============

The channel came out about 12 points above the plan's estimate and the south
band about 7 points below it, with the peak 100 um bin of the placement at
67%. Placement met setup with +0.425 ns at these densities, and routing left
no violations. The column gaps and the band under the lower ring row hold
mostly clock and repair buffers and a few logic cells, which their soft
blockages let in.

12.4 Pins
---------

The pin sides are listed below, with the pin counts for 24 contexts, as
counted in the final DEF of run 15 (462 signal pins).

=======  =======  =================================================================  ====
Side     Layer    Interfaces                                                         Pins
=======  =======  =================================================================  ====
west     Metal3   samples                                                            37
east     Metal3   stream (``m_axis_*``, with a 5-bit ``m_axis_tid``)                 40
south    Metal2   clocks at the centre (2), resets (2), registers (106), timer       385
                  (49), memory test (208), scan (18)
north             none, the top ring row lies along it                               0
=======  =======  =================================================================  ====

Each switching port has a buffer and a port register at the pin, with no logic
between them except for the three ready inputs ``m_axis_tready`` (section 7.3),
``s_axil_bready`` and ``s_axil_rready``, which must act on their handshake at
the edge where it happens.

12.5 Layers and power grid
--------------------------

Signals may use Metal1 to Metal5, and the router took Metal2 to Metal5, with
Metal1 left to the cells' pins and rails. The macros block Metal1 to Metal4 and
Metal5 runs horizontally, and no route can cross a macro from north to south.
The clock therefore enters at the south centre and climbs through the column
gaps and the strips. Clock nets may use Metal2 to Metal5 like signals. With
the clock trunks held to Metal3 to Metal5, Metal4 alone ran upright for them
in the column gaps, and a trunk that found it full was routed round the
history row.

The tree builder is given the kit's inverters and buffers by name. Left to
itself it builds the tree of buffers alone, so that every clock path has the
same kind of cells, which takes about a third more insertion delay.

The power grid uses Metal5 horizontal straps and TopMetal1 vertical straps.
The Metal5 straps also cross each macro's Metal4 supply pins (VDD!, VDDARRAY!
and VSS!) and connect to them. The TopMetal1 straps are the block's supply
pins, which the chip's TopMetal2 grid reaches. TopMetal2 belongs to the chip
and carries no shape of the block. Static IR drop must be at most 3% on each
rail.

The fill stage after the ECO round places metal fill on Metal1 to Metal5 and
TopMetal1 and Activ fill beside the cells, so that every density rule of the
layers that the block owns passes (implementation run 18). Metal1 to Metal4
and TopMetal1 carry no fill over the memories and their halo.

13. Verification and sign-off
=============================

13.1 Testbench
--------------

The SystemVerilog reference model and the self-checking testbench are written
from this specification and the interface specification, independently of the
RTL. The bench checks each word on the stream against the model, and it has
the runs listed below, at most 12 and under 40 s together.

======================  ============================================================================
Run                     Content
======================  ============================================================================
``test=workload``       all contexts busy, every carrier bursting, stream ready in most cycles
``test=backpressure``   all toggling patterns of ready, short and long stalls, lag built until overrun
``test=overrun``        overrun at ``PRETRIG`` 117, truncation one sample short and at each header word,
                        both sides of the lost-slot edge with the stream always ready
``test=exhaustion``     more detections than contexts, drops, reuse of a context after its CRC grant
``test=registers``      all registers, access rules, strobes and responses, ``PRETRIG`` and ``BURST_LEN`` limits
``test=timing``         timer loads, rotation errors and valid gaps inside and outside a window
``test=bist``           all macros and ports through the test bus, a burst right after memory test
``test=cutthrough``     one context granted back to back behind the write pointer, cut windows
``test=core_reset``     core reset alone in mid-traffic and mid-transfer, at its minimum length
``test=cfg_reset``      register reset alone in mid-traffic and mid-transfer, at its minimum length
``test=resets``         both resets at their minimum length together from a random state
``test=detector``       largest of three, ties, hold-off, arming, pattern and products
======================  ============================================================================

The overrun run also holds the lost-slot rule of section 7.2 to its edge.
From an empty output path with ``m_axis_tready`` high in every cycle, no word
waits in the FIFO, and each word is transferred five edges after the edge
that latched its grant (section 7.3). A sample read must then be latched in
the window of section 7.1, from the third edge after its own sample is
registered to the edge after its overwriting sample is registered, and a
truncation trailer no earlier than the edge after that. Valid gaps place the
overwriting sample one or two edges before the predicted grant of a waiting
context, and the run fails as not reached unless it shows both a read and a
trailer at those edges.

The gating rule of section 10 changes no port, so it is checked by a monitor
bound to every clock gate cell. The monitor is compiled only into the
project's own runs of the bench (all 12 runs in the four-state simulator, in
CI and before sign-off), because the sign-off bench must not reach inside the
block.

The reset runs apply each reset in mid-traffic and mid-transfer, at the
minimum length from a random start and in each cycle of a transfer between the
clocks, and make an access in the first cycle after each reset ends. The
workload run also writes the switching activity for power analysis, and it
prints the three figures below, which the sign-off holds to their limits.

===========================  ============================================================================  ================
Figure                       Meaning                                                                       Limit
===========================  ============================================================================  ================
``FIGURE idle_beats N``      cycles in which the model shows a word ready, ready is high and none leaves   0
``FIGURE max_grant_wait N``  largest number of grants to other contexts while a context waits              ``contexts - 1``
``FIGURE contexts N``        ``NUM_CONTEXTS`` of the build
===========================  ============================================================================  ================

The bench reads ``max_grant_wait`` at the ports. Of the words between two
words of a context, it leaves out those that the output path can hold when
the context is served, so the figure is a lower bound, exact only for a
context that stays ready. The wait itself is measured by a monitor bound to
the arbiter, compiled only into the project's own runs like the clock gate
monitor. From the edge that sets a context's request to the edge that takes
its grant, it counts the grants to other contexts, and the workload run
fails if any wait exceeds ``NUM_CONTEXTS - 1`` (``make grant-wait``).

13.2 RTL assertions
-------------------

The RTL carries the assertions below, active in all runs:

* each claim comes at most 9 edges after the sample that decided it,
* port B never latches the address that port A writes at the same edge,
* port B never returns a sample newer than the one the context asked for,
* no slot is read before it is written,
* no word of a context follows its TLAST word before its next claim,
* at most one grant is given per cycle, and none without a credit,
* no history memory gets a read and a write at the same edge,
* no window has lost its first sample at its claim.

13.3 Project scripts and sign-off
---------------------------------

The project's own scripts cover the checks below, on the delivered layout
and on the compact derivative:

* a scan shift simulation through each chain, and a capture simulation of
  twelve patterns compared bit by bit with the netlist with no delay but its
  flip-flops', six of them with a reset port low at the capture edge, both
  with the delays of the slow, typical and fast corners,
* the fill reading, which times the filled layout in both modes at the
  three corners with the fill drawn as grounded wires and without it, and
  fails on negative slack and on any slew, capacitance or fanout over its
  limit,
* the tester's budgets of mode ``shift`` at the three corners on both
  readings,
* a four-state simulation in which no control output is unknown after reset,
  with the block configured before samples start,
* the bench runs with the clock gate monitor bound, and the workload run
  with the grant monitor (section 13.1),
* a bench of its own that writes ``BURST_LEN`` at each edge round a
  decision and holds each packet's length to the hold-off that the
  carrier's next mark shows (section 5.1), and its failure on an RTL whose
  claim reads the register a second time,
* insertion delay, skew and the local skew at the capture registers, on the
  final layout,
* the test-port select of every memory port against the window of the pins
  that it selects (section 8), hold on the bare reading and setup on the
  filled one, in both modes at the three corners,
* the floorplan check in CI (utilization with the spare cells, the spare
  clusters, keep-outs, pin sides, macro orientation, chains and routing
  layers),
* the inside test of the saturating counters (and its failure on release
  1.1's counters), and the LEF comparison with release 1.2,
* the TopMetal1 of the LEF view against the GDS: every TopMetal1 shape
  lies in a pin or an obstruction,
* the Liberty and LEF views timed as a black box against the block in both
  modes at each corner, late views against the filled reading and early
  views against the bare one, and the stand-alone constraints against the
  project's own.

Two mutants of the sign-off mutant check survive the bench: 31 and 111. Each
only opens a clock gate more often and changes no port, so no bench that
watches the ports alone can tell them apart. The clock gate monitor kills
both (``make gate-check``), and the sign-off check passes its bars with them
counted as survivors.

``make signoff`` rebuilds the block from a clean checkout to GDS and runs the
sign-off command with these scripts. CI runs the bench, the flow through
global placement, an equivalence check of the last netlist of that flow
against the RTL, an early sign-off on the placed design and the floorplan
check on each landing.

The cell counts, utilization and density figures of the plan in the
sections above are estimates made before synthesis, and the timing budgets
rest on the Liberty data of the kit. The measured figures of each
implementation run are kept with the run records of the project.

14. Spare cells and metal-only changes
======================================

The layout carries spare cells, so that a change of function after tape-out
needs new metal and via masks alone. Release 1.2 uses them for the change of
section 14.3, which is made on the layout of release 1.1's netlist (the base)
without adding, removing, moving or resizing a cell.

14.1 Cluster contents
---------------------

A fix usually needs an enable (an AND of a condition into a clock gate's
enable), a compare (XOR and a NOR or NAND tree), a 2:1 multiplexer, a
register, a hold buffer and a slew buffer. Each cluster holds that set once,
with the two-input gates and the inverter twice, since most patches are
built from them. The cells are listed below.

==========================  =====  =========  =========================================
Cell                        Count  Area um2   Use
==========================  =====  =========  =========================================
``sg13g2_sdfrbpq_1``        1      63.50      register, on a scan chain
``sg13g2_mux2_1``           1      18.14      2:1 multiplexer
``sg13g2_xor2_1``           1      14.51      compare
``sg13g2_dlygate4sd3_1``    1      16.33      hold buffer
``sg13g2_buf_4``            1      14.52      slew buffer
``sg13g2_buf_2``            1      9.07       slew buffer
``sg13g2_nand2_1``          2      14.52      enable, tree
``sg13g2_nand3_1``          1      9.07       tree
``sg13g2_nand4_1``          1      10.89      tree
``sg13g2_nor2_1``           2      14.52      tree
``sg13g2_nor3_1``           1      9.07       tree
``sg13g2_nor4_1``           1      10.89      tree, address decode
``sg13g2_a21oi_1``          1      9.07       AND-OR-invert
``sg13g2_o21ai_1``          1      9.07       OR-AND-invert
``sg13g2_inv_2``            2      14.52      polarity
``sg13g2_antennanp``        1      5.44       antenna diode of the patch
``sg13g2_tielo``            5      36.29      inputs tied low, at most 8 pins each
``sg13g2_tiehi``            1      7.26       reset pin of the register
Total                       25     286.7
==========================  =====  =========  =========================================

Every input is tied to a tie cell of its own cluster. The 40 tied-low pins of
a cluster share five ``sg13g2_tielo`` cells, since the kit's fanout limit of
8 also holds on constant nets, and the register's reset pin is tied high.
Gate outputs are left open. The register is a scan flip-flop on a
``core_clk`` chain, clocked from the tree, with its D input tied low and its
reset tied high. It is stitched, traced and simulated like every other
flip-flop, so the chains of the delivered block hold 8,393 flip-flops
(8,362 of the design and 31 spares). The eight clusters in the west and east strips outside the channel
hold no register and no tie-high cell: the tree is balanced to its farthest
sink, and with registers there it reached them alone, which took the mean
insertion delay at placement from 2.10 to 2.49 ns and the skew of the
routed tree from 0.19 to 0.32 ns (run 25).

14.2 Grid, count and cost
-------------------------

The floorplan check holds utilization at floorplan to 0.53 +/- 0.005 with
the spares counted. Release 1.2's netlist took 0.5292 of the core (2016.00 x
1345.68 um), so the spares could take at most 15,740 um2, and a margin of a
third of that left about 11,000 um2, or 39 to 40 clusters of 286.7 um2 at
most. The netlist of release 1.4 takes 0.5301, which leaves 13,290 um2, so
the same clusters still fit. A grid of 9
columns and 6 rows at a pitch of 224 um in both directions puts 40 points
on the logic regions (the channel, the south band and the east and west
strips). No cell is then more than about 160 um from a cluster, and a patch
gate drives at most about 30 fF of wire, well within the slew limit with
the spare buffers left over. The point at the mouth of the channel between
the two history memories is left out, since the routes between the south
band and the channel crowd there (run 25): 39 clusters are placed, 31
with a register.

==========================  ==========================================
Figure                      Value
==========================  ==========================================
Clusters                    39, 31 of them with a register
Cells                       959 (31 registers, 702 gates and diodes, 226 ties)
Area                        10,614 um2, 0.39% of the core
Utilization at floorplan    0.5340 (0.5301 without spares), release 1.4
Leakage, slow 1.08 V 125 C  0.54 uW
Leakage, typ 1.20 V 25 C    0.14 uW
Leakage, fast 1.32 V -40 C  0.33 uW
==========================  ==========================================

The clusters are placed by ``flow/spares.tcl`` after the power grid and
before global placement, each over two rows, snapped to the site grid and
fixed. They are named ``spare_NN_`` with the cluster number. The layout
stages set every spare gate and its tie nets as not to be touched, so that no
repair or resizing changes them, and each stage checks on loading that every
spare keeps its master, place and status. The registers stay free of that
setting, because the tree builder must reconnect their clock pins and hold
repair may buffer the chain nets into their scan inputs.

14.3 Release 1.2 change
-----------------------

Release 1.2 changes the block as the table below gives, for the reason of
finding E1 of the design review: ``CNT_ROTATION`` and ``CNT_DETECT`` can
advance in every core cycle, so a 32-bit counter wraps after 2^32 / 115 MHz
= 37.3 s, and a monitor that polls less often reads a small count after a
flood of events.

================================================  ==============  ================================================
Item                                              Release 1.1     Release 1.2
================================================  ==============  ================================================
``CNT_DETECT``, ``CNT_DROP``, ``CNT_ROTATION``,   32 bits, wrap   32 bits, stop at 0xFFFF_FFFF; an event at all
``CNT_PACKET``, ``CNT_TRUNC``                                     ones is not counted; a clear clears and wins
``ID``                                            0x4244_5001     0x4244_5002
================================================  ==============  ================================================

Each counter's register is behind its clock gate, whose enable is
``core_hold | clear | event``. The change makes it ``core_hold | clear |
(event & ~&count)``. At all ones ``count + 1`` is zero, which equals the
cleared value, so the register's next-state logic stays as it is. In the
netlist the enable becomes ``enable & ~(&count[30:0] & count[31] &
~clear_term)``, where ``&count[30:0]`` is the incrementer's carry into bit
31 and ``clear_term`` the synchronous clear of the register, both nets that
the base already has. The ``ID`` change moves the constant's low bit from
read data bit 0 to bit 1 when word 0x000 is read out of reset, and the base
already has that decode as one net.

The patch script also puts a chain of spare delay cells in front of any
memory test-port select whose hold margin in the base's select reports is
under 0.1 ns at some corner (finding E2). It sizes each chain from those
margins and the cell's smallest delay in the kit's Liberty (the first entry
of its tables: 0.538, 0.345 and 0.240 ns at the slow, typical and fast
corners). The base of release 1.2 times its selects in the clock tree stage
(section 8) and passes the select check with at least 0.153 ns at every
corner, so the patch adds no chain. An earlier base, laid out without that
stage, needed two cells in front of each history memory's select, and its
change carried them in metal.

Release 1.4 carries this change in ``rtl/``, model and bench, and lays the
block out anew, so the patch in ``eco/`` and the stages below are no longer
part of ``make``. They run at commit fa60c80, where ``make`` builds the base
from the frozen RTL and the change from the patched copy.

14.4 ECO stages
---------------

==========================  ========================================================================
Stage                       Action
==========================  ========================================================================
Netlist patch               ``scripts/eco_patch.py`` reads the base DEF, finds the nets that it
                            needs by simulating the base netlist on random vectors, builds the rest
                            from the nearest unused spare gates, adds the delay chains that the
                            base's hold reports of the test-port selects ask for, and writes the
                            patch as a list of gates, cuts and joins (``eco/netlist_patch.txt``)
Metal-only route            ``flow/eco_metal.tcl`` takes off the metal fill, rewires the spares,
                            keeps a tie cell whose pins all moved connected through its cluster's
                            diode, takes up the wires of every net that gains or loses a pin, routes
                            them incrementally and checks antennas, with the cluster diodes as the
                            only repair, and fails if a cell was added, removed, moved or resized
Fill                        the fill stage draws the metal fill of the changed layout again
Checks                      every own check runs again on the changed layout, and equivalence
                            compares its netlist with the patched RTL
Sign-off                    ``signoff/rooibos_bdp_eco.toml``, whose frozen table compares the
                            layout with the base DEF
Masks                       an XOR of the base and changed GDS, layer by layer, lists the masks
                            that change and fails on any base layer
==========================  ========================================================================

15. Compact derivative
======================

The compact derivative, first delivered in release 1.3, is the block for a
chip with less room. It has the delivered block's RTL, ports, clocks,
modes, budgets, memories and pin sides in a smaller outline, and every
target of the delivered block holds. It is built by ``make compact`` under
``build/compact``, with ``flow/compact.tcl`` read after the common
settings, and signed off under ``signoff/rooibos_bdp-compact.toml``, whose
limits add a die area bound of 2,310,000 um2.

15.1 Outline
------------

The core is sized as in section 12.1 from the netlist, with the planned
spare clusters counted, because the floorplan check counts the placed
spares. The figures below are those of release 1.4 (implementation run 36).

* The netlist has 734,587 um2 of cells with every flip-flop at its scan
  twin, and 28 spare clusters of 286.7 um2 add 8,027 um2. With the 703,579
  um2 of memories the core needs 1,446,193 / 0.65 = 2,224,912 um2.
* A 1.5:1 rectangle of that area is 1826.85 um wide. The height is 322.2
  rows of 3.78 um, rounded to 322 (1217.16 um), and the width 3805.9 sites
  of 0.48 um, rounded to 3806 (1826.88 um).
* The starting utilization is 0.6504 with the spares (0.6468 without), inside
  the band of 0.65 +/- 0.005 that the floorplan check holds for this layout.
* With the margin of 10.08 um the die is 1847.04 um by 1237.32 um, 2,285,380
  um2, against 2,781,069 um2 for the delivered block (17.8% less).

Sized for the band's lower edge of 64.5%, the same netlist would take 3821
sites by 323 rows and a die of 2,301,297 um2, so the bound holds across the
band. Release 1.3's netlist gave 3804 sites and a die of 2,284,192 um2. The floorplan check reads the target of the layout that it
checks, 0.53 for release 1.2 and 0.65 here, and ``make
floorplan-targets-damaged`` shows each failing the other's placement.

15.2 Floorplan
--------------

The rows keep release 1.2's order: the top ring row against the core top,
the lower ring row mirrored across the channel, the history row under it and
the south band along the south pins. Two things differ. The channel is
440 um, which leaves a 238 um south band, and the history memories stand
40 um from the west and east core edges instead of side by side in the
middle, so that the routes between the south band and the channel share one
177 um passage under a ring column gap widened to 160 um. Two 40 um side
passages carry the west and east strips' own routes to the south band and
their clock trunks. Implementation run 32 compares this arrangement with
release 1.2's and with the history row along the north edge, and gives the
reasons.

======================================  ===========  ====================
Instance                                Orientation  Core lower left (um)
======================================  ===========  ====================
``u_ring.u_ring0.u_macro``              R0           (147.84, 994.14)
``u_ring.u_ring1.u_macro``              R0           (993.60, 994.14)
``u_ring.u_ring2.u_macro``              MX           (147.84, 332.64)
``u_ring.u_ring3.u_macro``              MX           (993.60, 332.64)
``u_history.u_hist0.u_macro``           R0           (39.84, 238.14)
``u_history.u_hist1.u_macro``           R0           (1002.24, 238.14)
======================================  ===========  ====================

The gaps are listed below.

=========================================  ===============  ================================================
Gap                                        Width            Use
=========================================  ===============  ================================================
central channel, between the ring rows     441.73 um        capture registers, contexts, arbiter, ingress,
                                                            detector's products
column gap between the rings               160.27 um        clock trunk, memory test bus, detector to
                                                            contexts
passage between the history memories       177.92 um        as the column gap
west and east passages beside them         39.84, 40.16 um  strips to the south band, clock trunks
history row to bottom ring row             30.14 um         buffers (no pins on either side)
west and east strips (beside the rings)    147.84, 147.79   contexts, packetizer and output FIFO, sample
                                           um               and stream pins
south band, below the history memories     238.14 um        detector, registers, timer, memory test
=========================================  ===============  ================================================

The pins keep release 1.2's sides, layers and order along each edge
(``flow/pins_ordered.tcl``, from release 1.2's LEF view). Each edge's
positions are release 1.2's scaled about an anchor, the die's middle for
the south edge and the channel's middle for the sample and stream pins, and
put on the next free track at least two track pitches from the pin before
(0.96 um on Metal2, 0.84 um on Metal3). The south pins then span 1746.24 um
and the sample pins 652.68 um, both at the same least pitch as in release
1.2, and the stream pins keep their 128.52 um. ``make pin-order`` compares
the derivative's LEF view with release 1.2's.

The spare clusters follow section 14 on a grid of 8 columns by 6 rows,
at 228 um by 203 um, which puts 28 points on logic rows. Every cluster lies
within the span of the memories, so every cluster has a register.

15.3 Area and fill
------------------

Two settings of the derivative differ from the delivered block's, each for a
miss of its first layouts (implementation run 33):

=====================================  ============  ==========  =============================================
Setting (``flow/compact.tcl``)         Delivered     Derivative  Reason
=====================================  ============  ==========  =============================================
Setup kept when cell area is taken     none          0.6 ns      the first layout kept +0.98 ns with the fill
back on the global routes                                        against the +0.42 ns required
Metal2 to Metal4 fill                  1.5 to 5 um,  1.0 to 5    release 1.2's fill left Metal2 to Metal4 at
                                       1.0 um to     um, 0.42    27.8%, 31.1% and 34.4% of the die, under the
                                       other metal   um (Metal4  35% of M2.j to M4.j
                                                     0.6 um)
=====================================  ============  ==========  =============================================

Run 33 also gave the derivative's clock tree a skew bound of 0.10 ns, after
the capture registers of three memory ports came up to 0.24 ns after their
memory clock pins at 0.15 ns, and let the ECO rounds upsize a clock net's
driver above 0.27 ns, after the tighter tree drove one 1,256 um trunk from
an ``sg13g2_inv_4`` (0.332 ns). Both settings now hold for the delivered
block too (implementation run 36).

The area recovery sets the delay cells in front of the memories' test-port
selects as not to be touched, because their paths carry no timing check and
would count as slack to spare. The kit's density deck runs on the filled
GDS of every layout in ``make density`` and passes every rule but TM2.c,
which belongs to the chip.

