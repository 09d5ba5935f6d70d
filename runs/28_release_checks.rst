.. ============================================================================
.. 28_release_checks.rst: clean clone of release 1.2, finding E2 in the
.. earlier releases, and the cause of the base's insertion delay
.. ============================================================================

====================================================================
Run 28: release 1.2 from a clean clone, and two questions it left
====================================================================

1. Release 1.2 from a clean clone
=================================

A clean clone of the release commit a3c52f2 ran ``make signoff`` from an
empty build folder, pinned to eight of the machine's fifteen cores, while
the checks of sections 2 and 3 ran on others. It took 151.6 minutes (wall
clock) and built the base, the change and the views of both, ran every own
check on both layouts, and both whole sign-off runs:

=====================================  ==========================  ==========================
Step                                   Base                        Change (delivered)
=====================================  ==========================  ==========================
Whole sign-off run                     SIGNOFF PASS, 30 passed     SIGNOFF PASS, 31 passed,
                                       (lock, frozen, levels and   frozen 7 of 7 (lock, levels
                                       faults not applicable)      and faults not applicable)
Record check                           20 of 20                    20 of 20
Setup, func, slow                      +0.694 ns                   +0.694 ns
Hold, fast                             +0.092 ns                   +0.091 ns
Nets rerouted, cells changed           n/a                         68; 0 added, removed,
                                                                   resized or moved
Fill reading, func slow filled         setup +0.655 ns             setup +0.655 ns
Select check                           FAIL, 6 of 12 (E2)          PASS, 12 of 12
Capture simulation, three corners      FAIL, 206 of 102,216 bits   PASS, 0 wrong
View check                             FAIL, 20.5 ps on one arc    FAIL, 20.5 ps on one arc
Mask XOR against the base              n/a                         PASS, metal and via masks
=====================================  ==========================  ==========================

``28_signoff_summary.txt`` holds the lines that both sign-off runs
printed. Every other own check passed on both layouts, and each ``-damaged`` demo
failed as it must. The command exited 2, as it must while these listed
misses stand (``signoff/pending``): the base's select check and capture
simulation, and the view check on both. Lock was not applicable because
the clone lies outside the folder of the locked limits. Every figure above
equals that of runs 25 and 27 in the working checkout to the last digit
that the reports print.

The sign-off extraction was retried in this run, as the pending row
``own:fill_parasitics`` asks (signoff 1.6d): sign-off's setup of the
changed layout, +0.694 ns, equals the bare reading again and not the
filled one, +0.655 ns, so the row stays.

CI (``.ci/run``) passed in a clean clone of commit 6c14795 with an empty
HOME: 10 of 10 steps in 5.4 minutes.

2. Finding E2 in releases 1.0 and 1.1
=====================================

Run 27 found the history memories' test-port selects (BIST_EN) changing
inside the hold window of the pins they select on the base of release 1.2
(design review, finding E2). The same check was run on the layouts of the
two earlier releases, each rebuilt from empty in a clone of its release
commit, to tell whether they carry it too:

* Release 1.1, commit 0d2b015: ``make reading-parasitics`` rebuilt the
  layout and both readings in 9 minutes. Its fill reading of mode ``func``
  at the slow corner, run again on the rebuilt layout, gives setup +0.683
  ns and hold +0.275 ns with the fill, the figures of run 22, which
  release 1.1's status table gives. The select check
  (``scripts/check_bist_select.tcl`` of release 1.2, copied into the clone)
  ran its twelve sessions, hold on the bare reading and setup on the filled
  one.
* Release 1.0, commit a8cc2ba: ``make fill`` rebuilt the layout in 4
  minutes. That release has no fill reading and no transition limits, so
  the layout was extracted with release 1.1's extraction script
  (``flow/rc_extract.tcl``, the bare reading), an empty transition limit
  file stood in for the one that release lacks (it changes no arrival), and
  the hold sessions of the select check ran in both modes at three
  corners. Its setup was not checked.

Hold margin of the selects, in ns, mode ``func``; mode ``shift`` reads the
same except release 1.0 at the typical corner, where a ring port differs
and the history ports read the same:

====================  ===============  ===============  ===============  ===============
Release, memory       slow             typical          fast             verdict
====================  ===============  ===============  ===============  ===============
1.0, ``u_hist0``      +0.960           +0.549           +0.325           pass
1.0, ``u_hist1``      +0.014           -0.055           -0.083           FAIL
1.0, rings, worst     +1.231           +0.704           +0.402           pass
1.1, ``u_hist0``      +0.197           +0.073           +0.029           pass
1.1, ``u_hist1``      -0.110           -0.129           -0.118           FAIL
1.1, rings, worst     +0.320           +0.226           +0.181           pass
1.2 base, ``u_hist0`` -0.206           -0.173           -0.143           FAIL (run 27)
1.2 base, ``u_hist1`` -0.559           -0.349           -0.238           FAIL (run 27)
1.2, delivered        +0.384 or more   +0.384 or more   +0.169 or more   pass (run 27)
====================  ===============  ===============  ===============  ===============

Release 1.1's setup margins are +5.109, +6.293 and +7.003 ns at the slow,
typical and fast corners.

Both earlier releases therefore carry finding E2 on the second history
memory: its BIST_EN changes up to 0.129 ns (release 1.1) and 0.083 ns
(release 1.0) inside the window. Release 1.1's capture simulation passed
with one, six and twelve patterns (runs 22, 24 and 25), so there the hazard
stayed latent; release 1.0 had no capture simulation. The base of release
1.2, whose selects change later still, showed it in 206 bits. Release 1.2
is the first release that passes the check.

3. The insertion delay of the base
==================================

The base of release 1.2 reaches its registers 2.359 to 2.618 ns after the
clock port at the slow corner on the filled reading, against 1.702 to
1.891 ns in release 1.1 (run 25). Run 25 put about 0.15 ns of it on the
spare registers and left the rest untraced.

``make clock-trace`` (``scripts/clock_trace.tcl``) lists the core_clk tree
of a final layout: its cells, the stages from the port to each sink and the
path to the latest and earliest sink. On the rebuilt layouts of the base
(the clean clone above) and of release 1.1 (section 2), both read on the
filled reading at the slow corner:

=================================  ==========================  ==========================
core_clk tree                      release 1.1                 base of release 1.2
=================================  ==========================  ==========================
Sinks                              8,007                       8,038
Inverters                          2,149                       0
Buffers                            346                         2,508
Clock gates                        214                         214
Stages from port to sink           11 to 13                    10 to 11
Routed tree wire                   366,591 um                  372,582 um
Arrival, earliest to latest        1.702 to 1.891 ns           2.358 to 2.618 ns
=================================  ==========================  ==========================

The two trees have about as many stages and as much wire, but release 1.1's
is built of inverters and the base's of buffers alone, and each buffer
stage takes about 0.2 ns at the slow corner on these loads. The stage log
of the base's tree says why: the tree builder kept to the buffer family so
that the paths from the clock to all registers are made of the same cells,
and estimated that this adds 35% to the tree's latency. It did not do so
for release 1.1's placed design.

``make cts-probe`` (``scripts/cts_probe.tcl``) builds the trees again on
the placed database with the stage's own settings, as is and with groups
of spare cells deleted, and gives the late arrival at the sinks with wires
estimated from the placement (ns):

=========================  =========  ==========  ========  ============================
Placed design              Inverters  Buffers     Sinks     Arrival, earliest to latest
=========================  =========  ==========  ========  ============================
release 1.1                2,149      346         8,007     1.653 to 1.826
base                       0          2,508       8,038     2.301 to 2.450
base, 156 spare buffers    2,270      466         8,038     1.689 to 1.848
and inverters deleted
base, 226 tie cells        2,352      286         8,038     2.037 to 2.196
deleted
base, 31 spare registers   0          2,473       8,007     2.030 to 2.182
deleted
base, all 959 spares       0          2,469       8,007     2.121 to 2.313
deleted
=========================  =========  ==========  ========  ============================

The choice between the two families turns on small changes of the placed
design and on no one kind of spare cell: deleting all spares left the
buffer tree, deleting only the spare buffers and inverters gave an
inverter tree as fast as release 1.1's. The insertion delay of the base is
thus the tree builder's choice of cells, which the stage does not set; the
limit of 2.7 ns holds with 82 ps to spare. The base's masks stand, so the
delivered layout keeps this tree. A new base would name its tree cells to
the tree builder, and would have to meet the clock checks and the select
check (section 2) again.
