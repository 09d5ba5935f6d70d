.. ============================================================================
.. 33_compact_layout.rst: layout and sign-off of the compact derivative
.. ============================================================================

===================================================
Run 33: the compact derivative laid out and signed
===================================================

1. Trials
=========

The passage floorplan of run 32 was taken through the whole flow four
times (``make compact``). Each trial changed the stages that its cause
pointed to.

**First layout.** With the history memories 40 um from the core edges and
release 1.2's clock tree settings, the layout routed with no violation and
every own check passed. The clock check flagged the capture registers of
three memory ports over the 0.2 ns goal at the slow corner::

    u_history.u_hist0.u_macro                A        46     0.184     0.237 over goal
    u_history.u_hist1.u_macro                A        64     0.161     0.212 over goal
    u_ring.u_ring3.u_macro                   A        32     0.187     0.242 over goal

The registers sit behind their port's capture clock gate and the memory
clock pins on plain leaves, and the tree builder spends the skew that it is
allowed (run 14). Setup was +0.981 ns at the slow corner with the fill,
against the +0.42 ns required.

**Skew bound of 0.10 ns and area recovery.** The derivative's tree is built
to a skew bound of 0.10 ns, and the route stage makes cells on paths with
slack smaller down to 0.6 ns of setup on the global routes
(``recover_setup_margin``). The capture registers came within 0.146 ns of
their memory clock pins, but two checks failed::

    FAIL core_clk: slew 0.332 ns over the clock-path limit 0.300 at clkbuf_3_1_0_core_clk/A
    FAIL u_history.u_hist1.u_macro A_BIST_EN: hold margin -0.422 ns

The new tree drives a 1,256 um trunk from an ``sg13g2_inv_4`` to five
inverters across the channel. The recovery took out four of the delay
cells in front of the memories' test-port selects, whose paths carry no
timing check, so that they counted as slack to spare.

**Select delays held, clock drivers repaired.** The route stage now sets the
select delay cells as not to be touched while it recovers area, and the ECO
rounds of the derivative upsize the driver of any clock net above 0.27 ns
(``eco_clock_slew_limit``) as they do for data nets near their limit. The
first round took the trunk's driver to ``sg13g2_inv_8``, and every own
check passed. Its whole sign-off run with ``--record`` ended in SIGNOFF
PASS (30 passed, ``goals`` 3 of 3), but the kit's density deck, which
sign-off leaves out, failed on the filled GDS::

    FAIL  M2.j: 1 markers
    FAIL  M3.j: 1 markers
    FAIL  M4.j: 1 markers
    LEFT  TM2.c: 1 markers

Metal2 to Metal4 stood at 27.78%, 31.09% and 34.42% of the die against 35%.
The fill stage had placed only 9.3%, 8.2% and 12.6% of the die on them,
against 20.5%, 18.8% and 22.2% on release 1.2's layout: its 1.5 um squares
kept 1.0 um from other metal find few gaps between the derivative's wires,
and the memories, where no fill goes, cover 30.8% of this die against
25.3%. Release 1.2's own filled layout passes the deck with Metal2 at
35.89%.

**Denser fill.** The derivative's fill rules (``flow/fill_rules_compact.json``)
add 1.0 um squares on Metal2 to Metal4 and keep the kit's 0.42 um from
other metal and fill on Metal2 and Metal3 (0.6 um on Metal4). With 0.6 um
on all three, tried first on the same layout, Metal2 reached 33.5%. The ECO
rounds time the same fill as grounded wires, so the layout was made again
from the ECO rounds: the first round repaired 29 slew and load misses and
the setup of six scenes, and the deck passes every rule but TM2.c.

======================================  ================  ================  ================  ================
Figure (slow corner, filled reading)    First layout      Second            Third             Fourth (kept)
======================================  ================  ================  ================  ================
Setup, ``func``                         +0.981 ns         n/a               +0.618 ns         +0.578 ns
Setup, ``func``, bare                   +0.984 ns         n/a               +0.698 ns         +0.698 ns
Hold, ``func``, fast, bare              +0.092 ns         n/a               +0.087 ns         +0.087 ns
core_clk insertion                      1.782 to 2.154    2.168 to 2.479    2.042 to 2.354    2.029 to 2.384
Skew over both trees                    0.372 ns          0.312 ns          0.312 ns          0.354 ns
Largest clock slew                      0.252 ns          0.332 ns          0.270 ns          0.266 ns
Capture minus memory pin                -0.005 to 0.242   -0.012 to 0.146   0.011 to 0.146    0.015 to 0.146
Select check, worst hold                +0.157 ns         -0.422 ns         +0.157 ns         +0.157 ns
Metal2, Metal3, Metal4 density          n/a               n/a               27.8, 31.1, 34.4  38.6, 38.2, 39.2
Cell area after the fill stage          840,356 um2       n/a               838,394 um2       838,500 um2
Global-route overflow after repair      667               930               930               930
======================================  ================  ================  ================  ================

Overflow counts tracks over the capacity left by the layer adjustments;
no edge went over its real track count in any trial, and detailed routing
ended with no violation in each. The second trial was stopped after its
checks, so its setup and area were not read, and the density deck was not
run on the first two.

2. Area after each stage
========================

``make cell-area`` reads every stage's database. The table gives the
standard cells without fill and decap cells and without the spare clusters
(release 1.2: 10,614 um2 in 39 clusters, the derivative 8,027 um2 in 28).
The derivative's netlist, synthesized from the patched copy, has 32 more
cells than release 1.2's.

==============  ============  ============  =============  =============
Stage           Cells, 1.2    Area, 1.2     Cells, 1.3     Area, 1.3
==============  ============  ============  =============  =============
synthesis       28,724        611,083       28,756         611,763
scan swap       28,724        732,183       28,756         732,863
global place    35,074        780,217       35,115         780,531
detail place    36,769        793,292       36,750         792,864
clock tree      39,887        824,882       40,102         829,175
route           40,987        834,321       41,189         832,913
ECO rounds      41,400        838,191       41,931         838,500
fill            41,400        838,191       41,931         838,500
==============  ============  ============  =============  =============

The clock tree stage costs the derivative 4,300 um2 more than release 1.2
(the tighter skew bound), and the recovery on the global routes took back
1,700 um2 at the route stage. The first layout, without the recovery, ended
at 840,356 um2 and the kept one at 838,500 um2, 0.04% over release 1.2's.
The recovery only makes cells smaller; the buffers of the repairs stay, and
the global placement's own buffering (6,359 cells, 47,700 um2) was left as
the placer made it.

3. Sign-off
===========

The whole sign-off run of the kept layout under
``signoff/rooibos_bdp-compact.toml`` with ``--record`` ended in SIGNOFF PASS,
30 checks passed, with frozen, levels, faults and record not applicable
(the record was written to ``signoff.csv``). ``33_signoff_summary.txt`` holds
its lines::

    PASS  drc          3 of 3 items passed, 1509 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS rooibos_bdp-compact: 30 passed; not applicable: frozen, levels, faults, record

Its goals were 0 idle beats, a grant wait within the contexts, and a die
of 2,284,192 um2 against the bound of 2,310,000 um2. Setup was +0.698 ns
(slow) and hold +0.087 ns (fast) on sign-off's extraction, which skips the
fill, equal to the project's bare reading; the filled reading gives
+0.578 ns and +0.088 ns. The power was 51.89 mW and the static IR drop
0.056% (0.745 mV on VSS) at the fast corner, the DRC deck ran 862 rules
with no marker, and LVS was clean with the memories as black boxes. The
run of the third layout, before the denser fill, had passed with the same
timing figures.

Every own check of the derivative passed on the kept layout: the fill
reading (12 of 12), the clock check, the select check (12 of 12, hold
+0.157 ns), scan shift and capture at three corners (0 of 102,180 bits
wrong), the tester budgets (6 of 6), the view check (12 of 12, within
4.8 ps), the floorplan check (25 of 25) and its damaged copy, the pin order
and its damaged copy, each floorplan check on the other layout, the density
deck, power at six corners and the equivalence of the stitched netlist with
the patched RTL. Run 34 ran the derivative's own target from a clean clone of the release
commit; ``make signoff`` from a clean clone, with release 1.2's layouts in
the same run, was not run.

``signoff run signoff/rooibos_bdp-compact.toml --release`` at the release
commit 168e98c in the working checkout ended in SIGNOFF PASS with 31 checks
passed, lock 3 of 3 and record 20 of 20 among them; the kit's extra DRC
rules were left out, as the command does for a release of over 10,000
cells (``33_release_summary.txt``).
