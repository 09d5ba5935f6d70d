=====================================
Rooibos-BDP interface specification
=====================================

.. This file is the verification contract of the block: ports, timing at
   the ports, registers, packet format and the outcome of every case in
   which two requests meet on one address or resource.

1. Conventions
==============

Edges are the rising edges of the clock named. "Presented at edge k" means
that the signal is stable at the port around edge k and is registered there.
An output "registered at edge k" is stable on the port from edge k until at
least edge k+1, where the receiver samples it. ``NUM_CONTEXTS`` is the
number of burst contexts (parameter, 12 to 24) and ``T`` is
``$clog2(NUM_CONTEXTS)``. Every input is registered at the port and every
output comes from a register. Three ready inputs are the exceptions, because
a handshake must be seen at the edge where it happens: ``m_axis_tready``
(section 7.3), ``s_axil_bready`` and ``s_axil_rready`` (section 8.1).

2. Ports
========

The ports of ``rooibos_bdp`` are listed below. Sides refer to the macro
outline (section 12 of the specification).

=======================  =====  =======  ==========  ==========================================
Port                     Dir    Width    Clock       Function
=======================  =====  =======  ==========  ==========================================
``core_clk``             in     1                    core clock, 115 MHz
``cfg_clk``              in     1                    register clock, 57.5 MHz, core_clk / 2
``core_rst_n``           in     1        core_clk    core reset, active low
``cfg_rst_n``            in     1        cfg_clk     register reset, active low
``smp_valid``            in     1        core_clk    sample valid
``smp_i``                in     16       core_clk    in-phase part, two's complement
``smp_q``                in     16       core_clk    quadrature part, two's complement
``smp_carrier``          in     4        core_clk    carrier index
``m_axis_tvalid``        out    1        core_clk    stream valid
``m_axis_tready``        in     1        core_clk    stream ready
``m_axis_tdata``         out    32       core_clk    stream data
``m_axis_tlast``         out    1        core_clk    last word of a packet (the CRC)
``m_axis_tid``           out    T        core_clk    context number
``s_axil_awvalid``       in     1        cfg_clk     write address valid
``s_axil_awready``       out    1        cfg_clk     write address ready
``s_axil_awaddr``        in     12       cfg_clk     write byte address
``s_axil_wvalid``        in     1        cfg_clk     write data valid
``s_axil_wready``        out    1        cfg_clk     write data ready
``s_axil_wdata``         in     32       cfg_clk     write data
``s_axil_wstrb``         in     4        cfg_clk     write byte strobes
``s_axil_bvalid``        out    1        cfg_clk     write response valid
``s_axil_bready``        in     1        cfg_clk     write response ready
``s_axil_bresp``         out    2        cfg_clk     write response
``s_axil_arvalid``       in     1        cfg_clk     read address valid
``s_axil_arready``       out    1        cfg_clk     read address ready
``s_axil_araddr``        in     12       cfg_clk     read byte address
``s_axil_rvalid``        out    1        cfg_clk     read data valid
``s_axil_rready``        in     1        cfg_clk     read data ready
``s_axil_rdata``         out    32       cfg_clk     read data
``s_axil_rresp``         out    2        cfg_clk     read response
``tmr_load``             in     1        core_clk    load the cycle counter
``tmr_value``            in     48       core_clk    value to load
``bist_en``              in     1        core_clk    memory test mode
``bist_sel``             in     3        core_clk    memory select (section 10)
``bist_port_b``          in     1        core_clk    ring port B select
``bist_addr``            in     9        core_clk    memory word address
``bist_wdata``           in     64       core_clk    write data
``bist_bm``              in     64       core_clk    write bit mask, 1 writes the bit
``bist_we``              in     1        core_clk    write
``bist_re``              in     1        core_clk    read
``bist_rdata``           out    64       core_clk    read data
``scan_mode``            in     1        both        test mode (reset bypass)
``scan_en``              in     1        both        scan shift enable
``scan_in``              in     8        both        scan chain inputs
``scan_out``             out    8        both        scan chain outputs
=======================  =====  =======  ==========  ==========================================

In functional operation ``scan_mode`` and ``scan_en`` are 0. The
AXI4-Lite port has no ``awprot`` or ``arprot`` and the stream no ``tkeep``
or ``tuser``, because every access is a full-word data access.

3. Clocks and resets
====================

3.1 Clocks
----------

``cfg_clk`` is ``core_clk`` divided by two outside the block. Every rising
edge of ``cfg_clk`` coincides with a rising edge of ``core_clk``. The two
clocks are timed as one synchronous system and there is no synchronizer
between them. A configuration event (a counter clear) is seen by the core in
the first core cycle of the ``cfg_clk`` cycle that carries it, and only in
that cycle.

3.2 Reset synchronizers
-----------------------

Each reset port is sampled by two flip-flops in its own clock domain, and the
second one drives the domain's internal reset. Both the assertion and the
release of the internal reset are synchronous, and every functional
flip-flop of the domain resets synchronously from it. No flip-flop of the
block has an asynchronous clear in functional mode.

If a reset port is first sampled low at edge k of its clock, the domain is in
reset at edges k+2 onwards, and its outputs hold their reset values from
edge k+2. If the port is first sampled high again at edge j, the domain
leaves reset and edge j+2 is its first functional edge. A sample presented at
edge j+2 is the first that the core accepts, and an AXI4-Lite address or data
phase can complete at edge j+2 of ``cfg_clk`` at the earliest.

The minimum reset length is three consecutive edges of the domain's own
clock with the port low (three ``core_clk`` edges for ``core_rst_n``, three
``cfg_clk`` edges for ``cfg_rst_n``), with both clocks running. That gives
the domain at least one reset edge after the two synchronizer stages, and
lets the register domain see a core reset (section 3.4).

3.3 Core reset alone
--------------------

``core_rst_n`` clears ingress, the cycle counter, the detector and its arming
state, the record of which ring words are written, every context, the
per-carrier sequence numbers, the packetizer, the output FIFO and the
counters. The configuration registers keep their values. While the core is in
reset, samples are dropped and ``m_axis_tvalid`` is 0. Packets in flight are
abandoned without their trailer, CRC or TLAST, so the receiver must discard
any open packet when the core is reset. The first detection after reset has
sequence number 0 on its carrier.

3.4 Register reset alone
------------------------

``cfg_rst_n`` returns every register to its reset value (section 8.2). Every
carrier is then disabled, so no new detection is made, while the contexts in
flight finish their packets with the window, length and pattern that they
took at their claim. While the register domain is in reset, ``awready``,
``wready``, ``bvalid``, ``arready`` and ``rvalid`` are 0, and an access in
progress is abandoned without a response.

The register domain holds a copy of the core's reset and memory test state,
registered at each ``cfg_clk`` edge from the core's internal state. It lags
the core by at most two ``cfg_clk`` edges. While the copy shows the core in
reset or in memory test, an access to a core-side register (the counters and
``CNT_CLEAR``) is answered with SLVERR, reads return 0 and writes have no
effect. The configuration registers stay accessible.

4. Sample ingress and time
==========================

4.1 Rotation
------------

The core expects carriers in the fixed rotation 0, 1, ..., 15, 0, ... A
valid sample is accepted if its carrier index is one more (modulo 16) than
that of the last accepted sample. The first valid sample after a core reset
or after memory test is accepted whatever its index. A valid sample with any
other index is dropped, counted in ``CNT_ROTATION`` and marks a
discontinuity, and the expected index stays the same.

Every accepted sample is written to its carrier's ring, whether the carrier
is enabled or not. Per carrier, accepted samples are numbered n = 0, 1, 2, ...
from the last core reset or memory test exit.

4.2 Cycle counter and timestamps
--------------------------------

The 48-bit cycle counter advances by one at every ``core_clk`` edge. A sample
presented at edge k has the timestamp ts = V + (k - j), modulo 2^48, where
edge j is the last edge at or before k with ``tmr_load`` presented high and V
the ``tmr_value`` presented with it. A sample presented together with a load
therefore has the timestamp V. Until the first load after a core reset the
counter starts from an unspecified value.

4.3 Discontinuities
-------------------

A discontinuity is any ``core_clk`` edge at which ``smp_valid`` is presented
low, a valid sample is dropped for its rotation (section 4.1) or
``tmr_load`` is presented high, and the first functional edge after a core
reset or memory test exit. For a sample presented at edge k, R(k) is k - e,
where e is the last discontinuity edge at or before k. The core holds R in a
counter that saturates at 4095.

5. Detector
===========

5.1 Differential signs
----------------------

For accepted sample n of carrier c with parts I(n), Q(n), the differential
product with sample n-2 of the same carrier is computed exactly::

    Re(n) = I(n)*I(n-2) + Q(n)*Q(n-2)
    Im(n) = Q(n)*I(n-2) - I(n)*Q(n-2)

Its sign pair is sI(n) = 1 if Re(n) < 0, sQ(n) = 1 if Im(n) < 0, so that
zero counts as positive. The symbol of sample n is valid if n >= 2, that is
if sample n-2 was written since the last core reset or memory test exit.

5.2 Correlation and metric
--------------------------

Samples alternate between the two sample phases of their carrier, phase
p = n mod 2. The slot (c, p) holds the last 32 symbols of that phase. The
metric of sample n uses the symbols of samples n, n-2, ..., n-62. The
pattern register ``UW`` (64 bits) holds 32 symbols, symbol k in bits 2k (I
sign) and 2k+1 (Q sign), where symbol 31 is compared with sample n and
symbol 31-j with sample n-2j. With sigma = 1 - 2s for each received sign
and pi = 1 - 2u for each pattern bit::

    CR = sum over k of ( sigmaI(k)*piI(k) + sigmaQ(k)*piQ(k) )
    CI = sum over k of ( sigmaQ(k)*piI(k) - sigmaI(k)*piQ(k) )
    M  = |CR| + |CI|

M lies between 0 and 64. The pattern bits give the expected signs of the
differential products, not of the transmitted symbols.

5.3 Arming
----------

A(n) counts the consecutive samples of carrier c, ending with sample n, that
have a valid symbol and were accepted while the carrier was enabled. The
count restarts at 0 at once when the carrier is disabled, even if the
carrier is enabled again before its next sample, and at each core reset or
memory test exit. A sample inside the detector pipeline at that time may
still trigger with the old enable (section 8.3). The carrier is armed for
sample n if A(n) >= 64, so that both slots hold 32 valid symbols taken since
the later of reset and enable. After a reset with the carrier enabled, sample
65 is the first armed sample.

5.4 Threshold, peak and hold-off
--------------------------------

Sample t triggers if its carrier is enabled and armed, no peak search or
hold-off of the carrier is running, and M(t) >= ``THRESH[c]``. The metrics
of t, t+1 and t+2 of that carrier are then compared, and the largest marks
the burst at sample m, the earliest of equal metrics. The search completes
even if the carrier is disabled during it. After the mark, no sample of the
carrier up to sample max(t+2, m+L) triggers, where L is ``BURST_LEN`` at the
decision.

The decision is made with the metric of sample t+2, at most 9 ``core_clk``
edges after that sample was presented. Each decision is a detection. It
takes the carrier's next 16-bit sequence number (0 after reset, then one
more for each detection, wrapping) and claims the lowest-numbered free
context. With no context free, the detection is counted in ``CNT_DROP``,
no packet is sent, and the sequence number is still used. Every detection
is counted in ``CNT_DETECT``.

6. Window
=========

The pre-trigger count P = ``PRETRIG`` and the burst length L = ``BURST_LEN``
are taken at the decision. The nominal window is samples m-P to m-P+L-1 of
the carrier. It is cut to the samples written since the last core reset or
memory test exit: the first sample is f = max(m-P, 0), the length is
L' = max(0, m-P+L-f), and the cut flag is set if m-P < 0. The samples after
m are sent as the carrier writes them (cut-through).

The header timestamp is ts(m) - 16*(m-f), modulo 2^48, where ts(m) is the
timestamp of sample m. The estimated-timestamp flag is set if
16*(m-f) >= R(k_m), where k_m is the edge at which sample m was presented.
The timestamp is exact when the flag is clear. The rule is conservative: with
m = f and R(k_m) = 0 (a timer load at sample m's own edge) the flag is set
although the timestamp is exact.

A ring holds the last 128 samples of each carrier. The next unsent sample i
of a window is lost when sample i+128 of the carrier is accepted. The
context then stops and sends the trailer with the truncation flag set and
the number of samples sent, then the CRC. A sample is sent if its request
is granted no later than the cycle that follows the edge accepting sample
i+128, because its read address is then latched one edge before the ring
write of sample i+128. From the next edge it counts as lost, so a sample is
never replaced by a newer one. A window cut to length 0 still sends H0 to H3,
a trailer with count 0 and the CRC, and a context whose first sample is lost
before any sample word is granted sends the trailer with the truncation flag
and count 0. A loss never cuts the header: header words still to be sent when
the first sample is lost are sent before that trailer. ``PRETRIG`` is limited to 117, which leaves the window's first
sample in the ring until at least 9 samples of the carrier after the decision,
so that with the stream ready a context reads it even when all 24 contexts
are requesting.

7. Stream
=========

7.1 Packet format
-----------------

A packet is the words below, in order, on one TID, with TLAST on the CRC
word only.

==========  ===================================================================
Word        Contents
==========  ===================================================================
H0          [31:28] 4'hA, [27:24] carrier, [23:18] 0, [17] cut flag,
            [16] estimated-timestamp flag, [15:0] sequence number
H1          header timestamp [31:0]
H2          [31:16] header timestamp [47:32], [15:7] 0, [6:0] metric M(m)
H3          [31:16] 0, [15:0] window length L'
S0..        one word a sample, [31:16] I, [15:0] Q, from sample f upwards
TR          [31] truncation flag, [30:16] 0, [15:0] number of samples sent
CRC         CRC-32 of H0 to TR
==========  ===================================================================

Every packet has a trailer, so a truncated packet can always be told from a
complete one. In a complete packet TR[15:0] equals L'.

The CRC is the IEEE 802.3 CRC-32 (polynomial 0x04C11DB7, reflected, initial
value 0xFFFFFFFF, final inversion) over the bytes of H0 to TR, each word
taken as four bytes in the order tdata[7:0], tdata[15:8], tdata[23:16],
tdata[31:24]. The CRC word holds the CRC value with its least significant
byte in tdata[7:0]. It is the value that zlib's crc32 returns for those
bytes.

7.2 Contexts, grants and interleaving
-------------------------------------

A context is claimed at a detection and is free again after the grant of its
CRC word. A TID carries one packet at a time, so the next packet on a TID
starts after the CRC word of the last one. Words of different TIDs are
interleaved in any order at word granularity. At most one word is granted in
a cycle, by rotating priority, and the context just served drops to the
lowest priority. Every word is one grant, so a context that has a word
ready is granted within ``NUM_CONTEXTS - 1`` grants to other contexts.

A word is ready at edge r when its context's request register is set at r.
The header words are ready from the edge after the detection pulse, a sample
word from the second edge after the sample was presented (its ring write is
at that edge), and the trailer and CRC words right after the last sample word
or the truncation. A request granted in the cycle after edge g has its read
address latched at edge g+1 and its word registered on the port at edge g+5
when the output FIFO is empty. A detection made at edge d therefore puts H0
on the port at edge d+6 at the earliest, and a sample presented at edge 0
reaches the port at edge 7 at the earliest. The output path holds up to 8
words beyond the port register (seven FIFO entries and the skid register),
and the arbiter grants only while the FIFO has room, so a word leaves in
every cycle in which ``m_axis_tready`` is high and some context has had a
word ready for at least 8 cycles.

7.3 Handshake
-------------

The stream follows AXI4-Stream: a word is transferred at an edge where
``m_axis_tvalid`` and ``m_axis_tready`` are both 1, and a word that is not
taken stays unchanged on the port. ``m_axis_tready`` is the only input that
reaches logic other than its port register: it selects hold or load on the
output register and its skid register. ``m_axis_tvalid`` does not depend on
``m_axis_tready``.

8. Registers
============

8.1 Access rules
----------------

The register port is an AXI4-Lite slave on ``cfg_clk`` with one access at a
time. ``s_axil_bready`` and ``s_axil_rready`` select hold or clear on the
``bvalid`` and ``rvalid`` registers directly, so that a response is taken
exactly once, and reach nothing else. A write completes when both its address and its data phase have been
taken; the slave takes them in the same cycle. If a read and a write address
are both waiting, the write is served first. Address bits [1:0] are ignored.
``wstrb`` selects the bytes written of a read-write register. A write to
``CNT_CLEAR`` acts only with ``wstrb[0]`` set. Writes to
read-only registers are ignored and answered OKAY. Accesses to unused
addresses are answered SLVERR, with read data 0. Responses are OKAY (2'b00)
or SLVERR (2'b10).

8.2 Register map
----------------

The registers are listed below. Reset values apply at a register reset.
Bits outside the fields listed read as 0 and ignore writes.

========  ================  ======  ===========  ==========================================
Address   Name              Access  Reset        Contents
========  ================  ======  ===========  ==========================================
0x000     ``ID``            RO      0x42445002   block identifier and version
0x004     ``CONFIG``        RO      see text     [7:0] NUM_CONTEXTS, [15:8] 16 carriers,
                                                 [23:16] 128 ring words a carrier
0x008     ``STATUS``        RO      see text     [0] core in reset, not set by memory
                                                 test, [1] memory test active (the
                                                 register domain's copy)
0x010     ``UW_LO``         RW      0            pattern symbols 0 to 15
0x014     ``UW_HI``         RW      0            pattern symbols 16 to 31. A write,
                                                 whatever its strobes, makes
                                                 {UW_HI, UW_LO} the active pattern
0x018     ``PRETRIG``       RW      0            [6:0] pre-trigger count; values of 118
                                                 to 127 are stored as 117
0x01C     ``BURST_LEN``     RW      64           [11:0] burst length; 0 is stored as 1
0x020     ``CARRIER_EN``    RW      0            [15:0] carrier enables
0x040+4c  ``THRESH[c]``     RW      64           [6:0] threshold of carrier c, c = 0..15
0x100     ``CNT_DETECT``    RO      0            detections (core)
0x104     ``CNT_DROP``      RO      0            detections with no free context (core)
0x108     ``CNT_ROTATION``  RO      0            samples dropped for their rotation (core)
0x10C     ``CNT_PACKET``    RO      0            packets whose CRC word was transferred (core)
0x110     ``CNT_TRUNC``     RO      0            truncated packets, counted at the CRC
                                                 word's transfer (core)
0x120     ``CNT_CLEAR``     WO      0            [4:0] write 1 to clear the counter at
                                                 0x100 + 4*bit (core), reads as 0
========  ================  ======  ===========  ==========================================

The pattern is active as a whole: the core never uses half of an old and
half of a new pattern. A register reset makes the active pattern 0.
``UW_LO`` and ``UW_HI`` read back the last values written. Core-side
registers are answered with SLVERR while the core is in reset or memory test
(section 3.4).

The counters are 32 bits wide and saturate. A counter that reads 0xFFFFFFFF
stays there, and an event that finds it at all ones is not counted, so the
value reads as a lower bound of the events since the last clear. A clear or
a core reset returns a counter to 0 from any value. Counters keep counting
during a register reset. Saturation and the ``ID`` value 0x42445002 came with
release 1.2 (section 12).

8.3 When a setting takes effect
-------------------------------

The core reads the configuration as levels. A write takes effect in the
core no later than the ``cfg_clk`` edge at which its response is first
valid. A sample presented after that edge is processed wholly with the new
value; samples inside the detector pipeline at that time may use either.
Settings that a context took at its claim do not change for that packet.

9. Meeting requests
===================

The outcome wherever two requests meet on one address or resource is given
below.

================================================  ==================================================
Case                                              Outcome
================================================  ==================================================
counter clear and counted event in a core cycle   the clear wins and the event is not counted,
                                                  also with the counter at 0xFFFFFFFF
counted event with the counter at 0xFFFFFFFF      the event is not counted and the counter stays at
                                                  0xFFFFFFFF
counter read and counted event in one cycle       the read returns the value before the event
counter clears in successive cfg cycles           each clears once
detection with no free context                    dropped, ``CNT_DROP`` and ``CNT_DETECT`` count it,
                                                  and the sequence number is used
context freed and claimed at one edge             a context whose CRC is granted at an edge can be
                                                  claimed from the next edge
two contexts on one ring                          one grant a cycle for the whole block, so port B
                                                  serves one context a cycle
read and write of one ring slot in one cycle      cannot happen, because the slot counts as lost
                                                  from the edge that accepts its overwriting sample
                                                  (section 6)
read and write of one history word                cannot happen, because consecutive samples
                                                  alternate between the history memories
AXI4-Lite read and write waiting together         write first, then read
timer load with a sample at one edge              the sample's timestamp is the loaded value
write to ``UW_LO`` during a burst                 no effect until ``UW_HI`` is written
carrier disabled during a peak search             the search completes and its detection stands
``cfg_rst_n`` during a write                      the write is abandoned without a response, and the
                                                  register takes its reset value
``core_rst_n`` during a packet                    the packet is abandoned (section 3.3)
================================================  ==================================================

10. Memory test
===============

Memory test is on while ``bist_en`` is registered high. The core is then held
as in reset, and every macro takes the test bus on its test pins. On leaving
memory test, the core starts as after a core reset: every ring and history
word counts as unwritten. If ``bist_en`` is first registered low at edge j,
edge j+1 is the core's first functional edge.

``bist_sel`` selects the memory: 0 to 3 the rings ``u_ring0`` to
``u_ring3``, 4 and 5 the history memories ``u_hist0`` and ``u_hist1``; 6 and
7 select nothing. ``bist_port_b`` selects port B of a ring (port A when 0)
and is ignored for the history memories. A ring uses ``bist_addr[8:0]`` and
bits [31:0] of ``bist_wdata``, ``bist_bm`` and ``bist_rdata``, with
``bist_rdata[63:32]`` 0. A history memory uses ``bist_addr[5:0]`` and all 64
bits.

An access presented at edge k (``bist_we`` or ``bist_re`` high with
``bist_en`` already registered high at edge k-1) reaches the memory at edge
k+1. The data of a read is registered into ``bist_rdata`` at edge k+3, so it
is sampled at edge k+4: the read latency is four cycles, one more than a
direct read because the data passes through the capture registers at the
memory pins. ``bist_we`` and ``bist_re`` together write and return the
memory word after the write, in which bits with ``bist_bm`` at 0 keep their
old value. The data of a read is on ``bist_rdata`` from edge k+3 to edge k+4
only, and the port is 0 in every other cycle and outside memory test.

11. Scan
========

In scan shift (``scan_mode`` = 1, ``scan_en`` = 1) both clocks run at
25 MHz. Every flip-flop is on one of eight chains from ``scan_in[i]`` to
``scan_out[i]``. Chain 0 holds the ``cfg_clk`` flip-flops and chains 1 to 7
the ``core_clk`` ones, so no chain mixes the clocks. ``scan_mode`` makes
each reset synchronizer pass its port straight through. Chain lengths and
order are given by the netlist.

12. Releases
============

Release 1.2 is a metal-only change of release 1.1. It changed the
registers below, and nothing else at the ports or registers.

==============================  ==========================  ====================
Item                            Release 1.1                 Release 1.2
==============================  ==========================  ====================
``ID``                          0x42445001                  0x42445002
counters at 0x100 to 0x110      wrap from 0xFFFFFFFF to 0   stop at 0xFFFFFFFF
==============================  ==========================  ====================

A flood of rotation errors or detections advances a counter in every core
cycle, so a counter of release 1.1 wrapped after 2^32 cycles of 8.695 ns
(37.3 s), and a monitor that polled less often could read a small count
after many events. Clears work in the same way in both releases.

Release 1.3 changed nothing at the ports or registers. In release 1.4 one
detection takes ``PRETRIG`` and ``BURST_LEN`` at its decision for its window
and its hold-off alike (sections 5.4 and 6). In releases 1.0 to 1.3 the
hold-off took ``BURST_LEN`` at the decision and the window one edge later,
so a write that the register took at the decision edge gave the packet the
new length and the carrier's hold-off the old one. ``ID`` stays
0x42445002, so software cannot tell release 1.4 from releases 1.2 and 1.3 by
that register.
