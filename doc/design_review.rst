.. ============================================================================
.. design_review.rst: review findings on the Rooibos-BDP plan
.. ============================================================================

==========================
Rooibos-BDP design review
==========================

1. Review
=========

The plan of Rooibos-BDP, which is the Rooibos-BDP block specification with its
floorplan and clocking, was reviewed against the statement of work before
design work started. The review worked concrete cases through the plan and
recomputed its budgets, and it reports only faults shown by a failing case.
Findings R1 to R10 come from the first review, and S1 to S3 from a second
review of the plan after the first fixes. A later change of the architecture
is reviewed in the same way, and its findings are added below. Findings T1
to T3 come from reading release 1.0 as a chip team reads a hand-off, and
their fixes are in the constraints, the flow and the views of release 1.1.
Finding E1 comes from a review of the register map, and Q1 to Q5 from the
review of the plan of release 1.2, which puts spare cells into the layout
and makes the fix of E1 in metal only. Finding E2 comes from the capture
simulation of the first base with spare cells. A metal-only change repaired
it on that base, and the base of release 1.2 now repairs it in its own
clock tree stage. Findings D1 to D5 come from the review of
release 1.2 and of the plan of the compact derivative of release 1.3, and
E3, V1 and V2 from reading releases 1.2 and 1.3 against the interface
specification and the requirements.

High severity marks wrong data or unknown values at the ports, medium a
handshake, timestamp, reset or density fault, and low a budget or floorplan
error that would have failed a run. The numbers in parentheses in the fix
column are sections of the Rooibos-BDP block specification. In the last
column, test=name is a run of the testbench, assertions are those of the RTL,
and the four-state check is the project's simulation after reset in which no
control output may be unknown.

2. Findings
===========

The findings are listed below with the failing case, the severity, the fix
now in the specification and the test or run that covers it.

====  ======  ==============================================  ================================  ==============================
Id    Sev.    Failing case                                    Fix                               Covered by
====  ======  ==============================================  ================================  ==============================
R1    high    A context lags its carrier by 127 samples. The  The slot counts as lost from      test=overrun,
              overwriting sample is written at edge 2 while   edge 0 of the overwriting         test=backpressure. Assertions
              the request still shows data. A grant at        sample, inside the request        against collisions and newer
              edge 2 collides on the slot, and one at edge 3  candidates (7.2).                 samples on port B.
              sends a sample 128 newer under a good CRC.

R2    high    A lone context with three words left is         Both candidates are formed from   test=cutthrough. Assertions that
              granted at three consecutive edges. A           the current state, and only the   no word follows TLAST and no
              registered look-ahead bit gives its fourth      selected one is registered        slot is read unwritten.
              request from state two cycles old, and a        (6.1).
              fourth grant reads an unwritten slot or
              follows TLAST.

R3    high    After reset, samples 0 and 1 of a carrier take  Symbols count only with x[n-2]    Four-state check after reset.
              x[n-2] from unwritten slots. The metric, the    written, arming needs 64 valid    test=resets and test=bist with
              claim and m_axis_tvalid go unknown in a         symbols, windows are cut to       a burst right after each.
              four-state run, and with PRETRIG 100 the first  written samples (4, 5.2).
              packet sends 37 unwritten words.

R4    high    A test read must go from B_DOUT (6.95 ns        Capture registers without reset   test=bist. Setup of bist_rdata
              derated) to bist_rdata at the south pins,       at each DOUT, read back one       in the placed timing report.
              1.55 mm through a 10-way select, in 1.17 ns.    cycle later, four-cycle test
              It misses by about 0.3 ns.                      read (8).

R5    medium  Word A is refused at edge t. If ready reaches   m_axis_tready selects hold or     test=backpressure, with
              only a skid register, the port register can     load on the port and skid         assertions that a refused word
              use only the ready of edge t-1, and A is lost   registers, one multiplexer level  holds and none is lost or
              or repeated, or the port runs at half rate.     (7.3).                            repeated.

R6    medium  PRETRIG 64 and a timer load of 5,000,000 at     A count of cycles since the last  test=timing: a timer load and
              cycle 10,000 in a window begun at cycle 9,500.  discontinuity sets the            a rotation error in a window,
              The header gives about 4,999,500 with the flag  estimated-timestamp flag (5.2).   and a window whose stamp must
              clear. A rotation drop in a window shifts the                                     be exact.
              stamp by 16 cycles, also unflagged.

R7    medium  A pattern write during a core reset gets OKAY,  Configuration read as levels,     test=core_reset,
              but its core-side commit is lost. cfg_rst_n     synchronous reset where the       test=cfg_reset and
              asserting during a claim sends a cleared burst  other domain reads, SLVERR on     test=resets: each reset alone
              length to core flip-flops untimed, and the      core-side registers in core       in mid-traffic and
              context takes a mixed length.                   reset or memory test (9.3).       mid-transfer.

R8    medium  A 300 um channel would hold 14,500 of 27,300    Channel of 450 um, packetizer     Density map and global-route
              unit cells between two rows of 1,504 ring       and output FIFO in the east       overflow of the first placed
              pins, starting near 60% to 66% and reaching     strip (12.3).                     run.
              70% to 80% after repair, while the south band
              sits near 30%.

R9    low     The ring read used 6.56 ns and 0.22 ns of       Budgets recomputed (11), capture  Placed and routed timing
              setup from corner entries of the tables. At     registers on the macro leaf with  reports. Local skew from the
              0.1 ns to 0.2 ns of slew and 5 fF to 10 fF it   a 0.2 ns local skew goal (8).     project's clock script.
              is 6.62 ns and 0.31 ns, leaving 1.17 ns. The
              grant loop left out clock to Q and setup.

R10   low     A 1304 um core is 344.97 rows. Rounded down,    346 rows by 4087 sites, macros    CI floorplan check.
              the top ring row overhangs the last row by      placed by query from the core
              3.45 um, and rounded up, 0.33 um remain for     edges (12.1, 12.2).
              halo and grid.

S1    high    A 256-sample packet truncated after             A trailer with the truncation     test=overrun, truncated one
              255 samples has 255 samples, the truncation     flag and the samples sent ends    sample short. Trailer checked
              word and the CRC after its header, 257 words    each packet before the CRC,       in all runs.
              as in a complete packet. The truncation word    after four header words (2.3).
              passes for a sample under a good CRC.

S2    medium  Synchronous-reset flip-flops took a reset that  Both edges of each internal       test=resets at the minimum
              asserted asynchronously. A reset edge of one    reset are synchronous, and a      length and at each cycle of a
              domain reached the D inputs of registers that   reset lasts at least three edges  transfer between the clocks.
              the other domain samples inside their setup     (9.2).                            Reset paths in the timing
              window, on an untimed path.                                                       reports. Four-state check
                                                                                                after reset.

S3    high    PRETRIG 126. At the decision the carrier has    PRETRIG limited to 117, overrun   test=registers.
              written sample m+2, which is m-126+128, and     check from the claim against the  test=overrun at PRETRIG 117
              the first window sample is gone before the      write count of the carrier        with all contexts busy.
              context exists. The overrun rule acts only      (5.3).                            Assertion on the first sample
              once a context holds the window and misses it.                                    at the claim.
T1    low     The block is delivered filled, but sign-off     The ECO rounds repair on an       Run 22: fill reading in both
              and the views read the unfilled wiring. With    extraction with the fill drawn    modes at three corners on both
              the fill drawn as grounded metal, release 1.0   as grounded wires, the fill       readings, +0.683 ns setup
              keeps +0.086 ns of setup at the slow corner,    reading times the delivered       filled, views checked against
              and its outputs lose up to 0.23 ns that the     layout, and the late views carry  both readings. Run 23.
              views do not show.                              it (13.3).

T2    low     No maximum transition is set. On release 1.0,   1.0 ns on data and 0.3 ns on      Run 22: no pin over 1.0 ns,
              832 cell inputs see over 1.0 ns at the slow     clock nets in every mode,         worst 0.915 ns, clock nets
              corner, the worst 2.08 ns, read between table   repaired in placement, clock      0.252 ns. Sign-off's
              points 1.24 ns apart, and a weak driver on a    tree, routing and ECO (11.1).     electrical check, run 23.
              long net loses the most to the fill.

T3    medium  Scan is timed in shift only. The ``scan_en``    ``scan_en`` free in mode          Run 22: tester budgets of mode
              change and the capture cycle, in which each     ``shift``, both reset ports with  shift, capture simulation at
              reset port bypasses its synchronizer, are       the tester's budget and setup     three corners, test views
              timed in no mode and not simulated, and no      and hold checks, test views       checked. Run 23.
              view has arcs on ``scan_en`` or the resets in   (9.4).
              test mode.

E1    medium  ``CNT_ROTATION`` and ``CNT_DETECT`` can         The five counters stop at         Inside test of the counters
              advance in every core cycle, so a 32-bit        0xFFFF_FFFF, an event at all      (``make counters-inside``),
              counter wraps after 2^32 / 115 MHz = 37.3 s,    ones is not counted, and ``ID``   which fails on release 1.1's
              and a monitor that polls less often reads a     reads 0x4244_5002, as a           counters; the patched bench.
              small count after a flood of events.            metal-only change (14.3).         Runs 26 and 36.

Q1    high    The bench may not reach inside the block, the   Saturation and the clear at all   ``make counters-inside`` (40
              counters have no write path, and 2^32 events    ones tested by a unit bench that  cases), ``-damaged``;
              take 37.3 s of core time, so no sign-off run    sets each counter near all ones   the sign-off bench checks ``ID``
              reaches a saturated counter.                    from inside (14.3).               and the clears. Run 26.

Q2    high    With the change in ``rtl/``, synthesis makes a  For release 1.2, ``rtl/``, the    Runs 25 and 26. Release 1.4
              new netlist, the base laid out from it is not   model, the bench and the base's   lays the block out anew from
              the one the patch was made from, and the        scripts stay frozen, and the      ``rtl/`` (finding E3), with the
              base's ``rtl`` check fails.                     change is a patch in ``eco/``     model and bench still patched
                                                              applied to a copy (14.3).         by ``eco/``.

Q3    medium  The stitcher takes every cell with a scan data  Each spare register is a scan     Floorplan check (8,374 of 8,374
              pin and stops on a flop whose clock traces to   flop on a ``core_clk`` chain,     flops on the chains), scan
              no port, or the chain count and constraint      clocked from the tree, its data   shift and capture at three
              check fail on a flop left off the chains.       tied low (14.1).                  corners, sign-off. Run 25.

Q4    medium  About 100 clusters take utilization at          39 clusters of 286.7 um2 on a     Floorplan check (0.5331 with
              floorplan from 52.9% to about 53.7%, and a      224 um grid; the patch reuses     spares), fill reading of the
              tree of spare gates across clusters 190 um      the incrementer's carry, and      change (no pin over 1.0 ns).
              apart drives about 36 fF at the slew limit.     each group of gates stands in     Runs 25 and 26.
                                                              one cluster (14.2).

Q5    medium  The base's ECO rounds remove and place fillers  A separate metal-only script      Sign-off's frozen check
              and add diodes, so base layers change, and new  with no filler or diode           (cells added, removed, resized
              nets of 100 to 400 um end on small inputs with  placement, a diode in each        and moved 0), the mask XOR,
              no spare diode.                                 cluster, antennas checked after   antennas. Run 26.
                                                              the route (14.4).
E2    medium  The memories' Liberty gives BIST_EN no check,   Each port's BIST_EN must change   ``make bist-select`` in both
              but it selects in front of the port's input     after the latest hold and before  modes at three corners, which
              latches, whose hold window ends up to 1.08 ns   the earliest setup of the pins    failed on the first base with
              after the clock (slow). On the base with        it selects (8). The clock tree    spare cells and passes on the
              spare cells the history memories' BIST_EN       stage puts delay cells in front   base of run 29 and on the
              changes 0.56 ns (slow) and 0.14 ns (fast)       of each select until it leaves    change; capture simulation of
              inside it, so in scan shift, and at the edge    0.2 ns (8); the patch of the      both at three corners. Runs
              that registers ``bist_en``, the memory may      change adds a spare chain where   27, 29 and 30.
              take either port's access: the capture          the base's margin is under 0.1
              simulation differs from its reference in 206    ns (14.3).
              bits and 206 memory words.

D1    high    At a starting utilization of 70% the plan       The derivative starts at 65% +/-  Run 32: the limits, the
              divided the routed cell area by every row of    0.5% (15.1). Each region's        estimate by unit and every
              the core. Over the logic rows alone that is     density is estimated by unit      candidate's region densities
              59% at start and at least 66% after routing,    over the logic rows, and limits   and peak bin at placement. Run
              with the channel and the south band near 69%,   per region and for the peak 100   33: the routed densities.
              beyond any density this design has routed.      um bin are set before candidates
                                                              are compared (15.2).

D2    high    Every net between the south band and the        The crossing nets are counted in  Run 32: 326 crossing nets of
              channel passes beside the history row. At a     release 1.2's routed layout and   release 1.2 by unit and
              1760 um core the passage is 192 um, about 480   each candidate is judged by them  passage, each candidate's
              tracks, against an estimated 400 to 650         against its passages' tracks.     crossings per track. Run 33:
              crossing nets and the clock trunks; release     The memory test logic, half of    routed crossings, clock check.
              1.2 already overflowed there, and a core_clk    the crossings, sits under one
              net went round the row and broke the clock      177 um passage below a 160 um
              slew limit (run 25).                            ring column gap (15.2). Detailed
                                                              routing starts only with no edge
                                                              over its real track count.

D3    medium  The 64x64 memory's supply pins are vertical     No memory is turned in any        Floorplan check (orientation
              Metal4 stripes. Turned, they lie parallel to    candidate. The history memories   of every memory), the grid
              the Metal5 straps and get no via, so the        stay R0, 40 um from the west and  stage's stripe check and
              grid's stripe check stops the flow, and a       east core edges and below the     sign-off's grid check. Runs 32
              turned memory at the west edge blocks the       sample pins (15.2).               and 33.
              sample pins.

D4    medium  A die bound computed at the band's centre       The core is sized with the        Floorplan check (0.6499 with
              fails at its lower edge, and a core sized       planned spare clusters counted    the 28 placed clusters) and
              without the spares reads about 0.5 points       (15.1). The die bound of          sign-off's die area goal. Run
              higher with them and can leave the band.        2,310,000 um2 is computed at      33.
                                                              64.5% and stands in the
                                                              derivative's limits.

D5    medium  The floorplan check and its CI run hold         The check reads the target of     ``make floorplan-targets-damaged``
              utilization to 53% +/- 0.5% for every layout,   the layout that it checks: 53%    in CI: each layout's
              so the derivative fails it on its first         for release 1.2, 65% for the      check fails the other's
              landing, or the check is loosened for release   derivative (15.1).                placement on utilization.
              1.2 as well.

E3    high    The hold-off of a detection took ``BURST_LEN``  ``PRETRIG`` and ``BURST_LEN``     ``make settings-edge``, a
              at the decision edge and the window one edge    are registered beside the mark    bench of its own that sweeps
              later, at the claim. A write landing between    at the decision, and the claim    a ``BURST_LEN`` write over the
              them (3 to 12) sent a packet with L' = 12 and   reads these copies (5.1).         edges round a decision, and
              let the next mark come at m+4, so one burst                                       ``-damaged``, where it fails
              went out twice; a lowering lost samples                                           on the claim that read the
              without a flag.                                                                   register. Run 36.

V1    medium  The fill stage puts TopMetal1 fill over the     TopMetal1 is obstructed in the    The LEF-to-GDS check on
              core, but the LEF view obstructed Metal1 to     LEF over the whole outline but    TopMetal1 and its damaged
              Metal5 alone, so a chip router saw free         the strap pins (integration       case, release 1.2's LEF, which
              TopMetal1 between the straps where the GDS      notes, sections 1 and 7).         fails it. Run 36.
              has fill.

V2    medium  The bench's grant-wait figure is a lower bound  A monitor of the arbiter's        ``make grant-wait`` and
              read at the ports; it leaves out words that     requests and grants, compiled     ``-damaged`` (a priority
              the output path holds, so the requirement on    into local runs of the bench,     register one grant late, which
              waits in the sustained workload was not         counts each wait exactly and      the bench itself passes). Run
              measured.                                       fails above ``NUM_CONTEXTS`` - 1  36.
                                                              (13).

====  ======  ==============================================  ================================  ==============================

3. Status
=========

Each finding stays open until the test or run that covers it has landed and
passes. R1 to R10 and S1 to S3 have a fix in the specification and in the
RTL, and the tests and runs named above pass: the bench runs and RTL assertions in the
sign-off bench, the four-state check, and the timing, clock, floorplan and
congestion reports of the implementation runs. The whole sign-off of
implementation run 15 passed on the layout with these fixes. R8 rests on the
placement runs 03 and 04 and on routing without overflow, and R9 on the
clock check of run 15, in which the capture registers lie within 0.167 ns of
their memory clock pins.

T1 to T3 changed no RTL. Their fixes are in the constraints, the layout
flow and the views, and the runs named above cover them: run 22 with the
project's fill reading, tester budgets, capture simulation and view check
on the layout of release 1.1, and run 23, the whole sign-off run of that
layout.

E1 and Q1 to Q5 changed no RTL of the base. The change of E1 is a patch in
``eco/`` that the netlist patch carries onto spare cells of the base, and
runs 25 (the first base with spare cells) and 26 (the change) cover them.
E2 changed no RTL either. On the first base the netlist patch carried two
spare delay cells in front of each history memory's select (run 27). The
base of release 1.2 was laid out again with the selects timed in its clock
tree stage, and its select check and capture simulation pass (run 29), as
do those of the change made on it (run 30). Rebuilt from their commits,
releases 1.0 and 1.1 fail the select check, on the second history memory
alone, by up to 0.083 and 0.129 ns (run 28), while release 1.1's capture
simulation passed; release 1.2 is the first release that passes the check.

D1 to D5 come from the review of release 1.2 and of the plan of release 1.3,
the compact derivative, and changed no RTL. Run 32 covers D1 and D2 with
the crossing nets and the region densities by unit of release 1.2's routed
layout and the figures of every floorplan candidate against limits set
before the comparison, and run 33 with the routed derivative, whose own
checks pass. No memory is turned, which answers D3. The floorplan check
passes the derivative at 0.6499 with its 28 spare clusters, sign-off's
die area goal passes at 2,284,192 um2 (D4), and each layout's check fails
the other's placement (D5). The review's remark that metal fill density
is not at risk at the smaller outline did not hold: release 1.2's fill
left Metal2 to Metal4 under 35% on the derivative, and its fill is denser
there (run 33).

E3 changed the RTL, so release 1.4 lays both layouts out anew from
``rtl/``, which also carries the change of E1 (run 36). ``make
settings-edge`` passes on it and fails on the RTL before the change, at one
edge in each direction. V1 changed the LEF writer, and the LEF-to-GDS check
passes on both layouts of release 1.4 and fails release 1.2's LEF on the
same GDS. V2 added the grant monitor: the largest wait in the sustained
workload is 23 grants at 24 contexts, the limit, and a priority register
one grant late gives 46 and fails. The bench's port figure, which
sign-off's goal reads, stays a lower bound.
