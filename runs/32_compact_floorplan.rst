.. ============================================================================
.. 32_compact_floorplan.rst: floorplans of the compact derivative compared
.. ============================================================================

==========================================
Run 32: floorplans of the compact derivative
==========================================

1. Release 1.2 measured
=======================

The derivative keeps release 1.2's function and memories in a core of
1825.92 x 1217.16 um at 65% starting utilization (specification, section
15). Before any candidate was drawn, release 1.2's routed layout (the base,
``build/backend/eco.def``) was measured with ``scripts/crossing_nets.py`` and
``scripts/region_density.py --by-unit``. 326 signal nets and 11 clock nets
cross the history row between the south band and the channel:

=============  ============  ===========  ===========  ===============
Passage        Width (um)    Free tracks  Signal nets  Nets per track
=============  ============  ===========  ===========  ===============
west           203.52        846          104          0.12
history gap    40.16         166          123          0.74
east           203.36        848          74           0.09
over a memory  n/a           n/a          25           n/a
=============  ============  ===========  ===========  ===============

Half of them belong to the memory test logic (162: the registered test bus
to the four rings and its read-back), then the detector's decisions to the
contexts (48, ``u_peak.det_tag`` among them), the history captures (31) and
the contexts (33). The gap, where the clock trunk also climbs, carries 0.74
nets per track, and a clock net detoured from there in run 25. Over the
logic rows alone the routed cells take 60.6% of the channel, 41.5% of the
south band, 35.4% of the east strip and 23.1% of the west strip. The same
cells over the derivative's 1.37 to 1.48 mm2 of logic rows average about 59%
after routing (specification, section 15.2).

2. Limits set before the comparison
===================================

Each candidate was placed and globally routed through ``make report`` in a
folder of its own (``COMPACT_TRIAL=NAME``, ``LAYOUT_BUILD``). Its figures
were held to the limits below, set from release 1.2 before the first
candidate was run.

=================================================  =============================================
Figure                                             Limit
=================================================  =============================================
Each region's density at placement, logic rows     62% (the channel of release 1.2 started at
                                                   57.3% and routed clean at 60.7%)
Peak 100 um bin at placement (flow's report)       72% (release 1.2: 70%)
Crossing signal nets per free track, each passage  0.5 (release 1.2's gap: 0.74)
Global-route overflow at placement                 no edge over its real track count
Setup at the slow corner on global routes          >= 0 ns
=================================================  =============================================

3. Candidates
=============

Three arrangements were drawn from the data flow, and two of them were
refined:

* **Release 1.2's arrangement** (``release_1_2``): two ring rows round the
  channel, the history row under the lower one, the south band below, with
  a 362 um channel and release 1.2's gaps (60 um between the ring columns,
  40 um between the history memories).
* **Detector band** (``detector_band``): the history row along the north
  edge with its pins facing down onto a 240 um band for the detector, the
  ring rows round a 390 um channel below it, and a 76 um south band along the
  south pins. The detector then sits beside both its memories and the ring
  captures, and the memory test and the registers stay by their pins.
* **Passage** (``passage``): release 1.2's order of rows with a 440 um
  channel, the two history memories moved out to within 40 um of the west
  and east core edges so that the routes between the south band and the
  channel share one 177 um passage, under a ring column gap widened to
  160 um. The memory test logic, the largest source of crossings, then
  reaches the four rings straight up the middle.
* Refinements: ``wide_gaps`` (release 1.2's arrangement with a 440 um
  channel and 100 um in both gaps), ``passage_flush`` (history memories
  against the core edges, one 257 um passage) and ``passage_60`` (60 um side
  passages).

No memory was turned: the history memories' vertical Metal4 supply pins
would lie parallel to the Metal5 straps (design review, finding D3).

The table gives each candidate at placement and global route. Densities are
the regions' cell area over their rows; crossings count the nets with a pin
on each side of the history row, each put in the passage nearest the middle
of its pins, which overstates the middle passage (on release 1.2 the pins
put 241 nets in the gap and the routes 123).

===============  =========  ========  ===========  ========  ============  ==============  ========  ========
Candidate        Channel    South     Strips W/E   Peak bin  Crossings     Worst passage   Overflow  Setup on
                 density    band      density                per track,    (nets/track)    (tracks)  global
                                                             history row                             routes
===============  =========  ========  ===========  ========  ============  ==============  ========  ========
release_1_2      58.6%      56.5%     52.4/53.0%   77%       433 / 1066    1.45 (gap)      997       +0.337
detector_band    59.2%      43.4%     53.6/56.9%   72%       n/a           1.30 (upper     5079      -0.961
                                                                           ring gap)
wide_gaps        59.6%      56.1%     54.1/53.5%   73%       408 / 1066    0.58 (gap)      1517      +0.201
passage_flush    60.0%      58.0%     57.5/57.0%   74%       400 / 1068    0.37 (gap)      600       -1.335
passage          59.9%      57.8%     56.1/56.9%   71%       420 / 1066    0.54 (west)     555       +0.154
passage_60       59.7%      57.6%     56.4/56.6%   75%       444 / 1066    0.45 (gap)      94        +0.336
===============  =========  ========  ===========  ========  ============  ==============  ========  ========

The detector band has 53.2% in its band and its history row within five rows
of the core edge, so only the ring rows separate logic there; 499 nets
cross the upper ring row and 352 the lower one, 324 and 233 of them in the
60 um ring column gap. No overflowing edge of any candidate exceeded its
real track count. Overflow is counted against the capacity that the layer
adjustments leave.

The placements are not stable against small changes. The first placement
of the passage, on a core 1.44 um wider (3807 sites, with 36 planned spare
clusters), gave 318 tracks of overflow and +0.429 ns on global routes; the
same arrangement one column of sites narrower gave 600 tracks and -1.335 ns
(``passage_flush``). Single figures therefore ruled out only the clear
misses, and the choice rests on the global routes after repair and on the
routed layouts of section 4.

Placements coloured by unit: ``32_release_1_2.png``, ``32_detector_band.png``
and, for the passage, ``compact_units.png`` (``scripts/unit_png.py`` on each
placed DEF).

4. Choice
=========

The detector band fails on overflow (5,079 tracks, with the 60 um gap of
each ring row carrying over a net per track) and on setup. Release 1.2's
arrangement fails on its peak bin and puts 1.45 nets per track in the
40 um history gap, where its memory test logic sits. The passage meets the
limits but for 0.54 nets per track by pins in its 40 um west passage, and
was routed three ways:

* With the history memories against the core edges (``passage_flush``) the
  west strip above the first history memory reaches the south band only
  through the middle passage. A clock net from
  ``clkbuf_2_0_0_u_peak__0015_`` below the memory to
  ``clkbuf_3_0__f_u_peak__0015_`` above it was routed 1,470 um for 400 um
  of distance, and the clock check failed::

      FAIL core_clk: slew 0.371 ns over the clock-path limit 0.300 at clkbuf_3_0__f_u_peak__0015_/A

* With 60 um side passages the clock check failed at 0.311 ns on
  ``clkbuf_6_3_0_core_clk/A``.
* With 40 um side passages the layout routed with no violation, the clock
  check passed (insertion 1.782 to 2.154 ns, skew 0.372 ns, largest clock
  slew 0.252 ns at the slow corner with the fill), and setup was +0.981 ns
  with the fill. The capture registers of three memory ports came 0.21 to
  0.24 ns after their memory clock pins, over the 0.2 ns goal.

The passage with 40 um side passages is the derivative's floorplan. Its
global route after repair had 667 tracks of overflow against the adjusted
capacity and none against the real one, and detailed routing started from
it. Run 33 records the derivative's layout.
