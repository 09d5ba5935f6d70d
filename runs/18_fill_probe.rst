.. ============================================================================
.. 18_fill_probe.rst: own fill on a copy of the layout and its cost
.. ============================================================================

===================================
Run 18: fill probe
===================================

1. Cause
========

Run 16 showed that the unfilled layout breaks twelve density rules of the
kit. This run put fill on the layers that the block owns (Activ, Metal1 to
Metal5 and TopMetal1) in a copy of the ECO layout of run 15, and measured
which density rules then pass, whether the drawn rules stay clean, and how
setup and hold move. The delivered flow, its layout and the committed
sign-off configuration were not changed.

2. Fill
=======

Metal fill is placed in a copy of the layout database by the router's
density fill (``flow/fill.tcl``, since run 18 the flow's fill stage) with
the project's rules file
``flow/fill_rules.json``. Its shapes are in the DEF's FILLS section, so an
extraction that reads fill can see them. Activ fill is not a routing layer
and is added to the GDS by ``flow/fill_activ.py``, which also moves
the metal fill into the top cell, where sign-off takes fill. The steps are
the targets of ``tools/fill_probe.mk``, which the Makefile does not include.

The platform's stock rules file was not used, because it also fills
TopMetal2, which belongs to the chip, and because its single 5 x 2 um shape
left Metal2 to Metal4 at 26 to 30% in a first trial, counted from the
area of the fill. The values of the own rules file and of the Activ script
are held to the kit's layout rules (sections 5.6, 5.18 and 5.23) as its
KLayout deck states them, where n is the metal level from 1 to 5.

=========================  ===========================  ===================================
Value                      Setting                      Rule, limit
=========================  ===========================  ===================================
metal fill size, largest   5.0 um square                MnFil.a2, at most 5.0 um wide
metal fill size, smallest  1.5 um square                MnFil.a1, at least 1.0 um wide
metal fill to metal fill   0.6 um                       MnFil.b, at least 0.42 um
metal fill to other metal  1.0 um (Metal1 0.6 um)       MnFil.c, at least 0.42 um
TopMetal1 fill size        10 x 5 um                    TM1Fil.a and TM1Fil.a1, 5 to 10 um
TopMetal1 fill spacing     3.0 um, also to TopMetal1    TM1Fil.b and TM1Fil.c, 3.0 um
Activ tile sizes           4.6, 2.0 and 1.2 um squares  AFil.a and AFil.a1, 1.0 to 5.0 um
Activ tile spacing         0.6 um                       AFil.b, at least 0.42 um
Activ clearance            1.2 um from cell outlines    AFil.c (1.1 um to Cont and GatPoly)
                           with their wells, and from   and AFil.d (1.0 um to NWell)
                           the die edge
=========================  ===========================  ===================================

Metal1 keeps 0.6 um to other metal because with 1.0 um its fill gave
about 28.5%, against 35% for M1.j. Metal fill over the memories and their
2 um halo is taken out on Metal1 to Metal4 and TopMetal1, since the memories
set their own density there and are characterized without metal above.
Metal5 is filled over the memories too, because the memories draw no Metal5,
and with Metal5 fill kept off them four 800 um windows stayed at 22.1 to
22.4% (M5Fil.h asks for 25%). Activ fill can go only where no cell is
placed, which is 2.2% of the die (the core margin and the memory halos):
every row is filled with cells, and sign-off allows no device layer over a
cell. GatPoly got no fill. Its density is 23.97% without fill, over the 15%
of GFil.g, and the free area went to Activ, which needs it.

The fill placed is listed below, in um2 and as a share of the die
(2,781,069 um2).

==========  ========  ===========  =========
Layer       Shapes    Area (um2)   % of die
==========  ========  ===========  =========
Activ       4,465     33,457       1.20
Metal1      128,190   325,971      11.72
Metal2      42,658    585,932      21.07
Metal3      34,811    539,968      19.42
Metal4      44,244    609,340      21.91
Metal5      62,999    1,030,812    37.07
TopMetal1   15,311    765,550      27.53
==========  ========  ===========  =========

A first round with 0.6 um from Metal5 fill to other Metal5 also passed the
density rules (Metal5 at 51.60%), but it cost more setup slack (section 5),
so the figures of this record are those of the round with 1.0 um. The metal
fill stage took about 20 s and the Activ script 8 s.

Each probe script stops with an error on a wrong input, and each was seen
to do so on a scratch copy: the fill stage with the platform's rules file,
which brings TopMetal2 fill, the Activ script on a GDS that it had already
processed, the ground-wire script on the unfilled database, and the SPEF
comparison on a file without ``*D_NET`` records.

3. Density
==========

The kit's density deck was run on the unfilled ECO layout and on the filled
GDS, on four threads (440 s and 215 s). The table gives its global densities
in percent and the local windows that failed. The first column repeats run
16's list of failed rules exactly.

==================================  ===========  ===============  ===============
Rule                                Limit        Unfilled         Filled
==================================  ===========  ===============  ===============
AFil.g, global Activ                at least 35  34.58 (fail)     35.78
GFil.g, global GatPoly              at least 15  23.97            23.97
M1.j, global Metal1                 35 to 60     26.98 (fail)     38.70
M2.j, global Metal2                 35 to 60     15.28 (fail)     36.34
M3.j, global Metal3                 35 to 60     18.89 (fail)     38.30
M4.j, global Metal4                 35 to 60     18.08 (fail)     39.99
M5.j, global Metal5                 35 to 60     10.21 (fail)     47.28
TM1.c, global TopMetal1             25 to 70     9.76 (fail)      37.29
TM2.c, global TopMetal2             at least 25  0.00 (fail)      0.00 (fail)
M2Fil.h, 800 um windows of Metal2   at least 25  15 fail, 13.54   pass
                                                 to 21.49
M3Fil.h, 800 um windows of Metal3   at least 25  11 fail, 16.84   pass
                                                 to 24.56
M4Fil.h, 800 um windows of Metal4   at least 25  11 fail, 15.89   pass
                                                 to 22.77
M5Fil.h, 800 um windows of Metal5   at least 25  15 fail, 8.84    pass
                                                 to 15.00
==================================  ===========  ===============  ===============

The Activ margin is small (0.78 points) because Activ fill has only the
free 2.2% of the die. The other window rules (AFil.g2, AFil.g3, M1Fil.h and
the upper limits MnFil.k) passed before and after. TM2.c fails as expected,
because the block draws no TopMetal2.

4. Drawn rules with the fill
============================

A copy of the sign-off configuration with ``[decks] density = true`` and
the filled DEF and GDS was run with ``--only drc`` from the project root
(1511 s). A configuration outside ``signoff/`` was read without complaint.
The kit's main and extra rules (862 in all) left no marker with the fill in,
the GDS matched the database, and TM2.c was the only failure::

    FAIL  drc          3 of 4 items passed, 1511 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

Run 16 ended with 3 of 15 items passed on the same checks. The same
configuration with ``--only routing`` passed all six items on the filled
DEF, so the router's checker found no violation and the trace of wires and
fill found no short or open (0 of 40,116 signal nets open).

5. Timing
=========

5.1 What the extraction sees
----------------------------

Sign-off extracts with OpenRCX from the DEF. On the filled DEF its SPEF
files equal those of the unfilled layout except for the date line, and every
slack is the same to the last digit, although the database that it read holds
all 328,213 metal fill shapes. OpenRCX therefore ignores fill shapes, and a
sign-off run of a filled layout reports the timing of the unfilled one.

Two readings that do see fill were taken instead:

- grounded: a copy of the filled layout with every fill shape drawn as a
  special wire of VSS (``scripts/fill_probe_grounded.tcl``), judged by
  sign-off with ``--only parasitics,slack`` and ``--only
  parasitics,electrical`` (80 to 90 s a run). Grounded metal is the pessimistic reading of
  floating fill.
- router: the router's own extraction of the filled database, read with the
  flow's corner scaling of the ECO stage (``scripts/fill_probe_timing.tcl``).
  How it treats floating fill is not known. Its slack differs from
  sign-off's also without fill, so only its differences count.

``scripts/fill_probe_spef.py`` compares the total capacitance of every net
in two SPEF files. The totals are given below (sign-off's at the slow
corner, the router's nominal).

===================================  ==========  ==========  ========
Extraction                           Unfilled    Filled      Change
===================================  ==========  ==========  ========
sign-off, fill in the DEF            569.634 pF  569.634 pF  0.00%
sign-off, fill as ground wires       569.634 pF  602.160 pF  +5.71%
router, fill in the database         521.550 pF  540.552 pF  +3.64%
===================================  ==========  ==========  ========

The largest increases are on long nets beside the memory rows, for example
``net3636`` (425.7 to 569.7 fF, +33.8%) and ``u_readout.u_contexts._00358_``
(318.2 to 432.6 fF, +35.9%) in the grounded reading.

5.2 Slack
---------

The table gives mode ``func`` setup at the slow corner and hold at the fast
corner, in ns. No endpoint failed in any reading, so every TNS is 0.000 and
the count of failing endpoints is 0.

===============================  ============  ============  ======================
Reading                          Setup, slow   Hold, fast    Change of setup
===============================  ============  ============  ======================
sign-off, unfilled               +0.424        +0.091
sign-off, fill in the DEF        +0.424        +0.091        0.000 (fill not seen)
sign-off, fill as ground wires   +0.086        +0.092        -0.338
router, unfilled                 +0.293        +0.041
router, fill in the database     +0.216        +0.049        -0.077
===============================  ============  ============  ======================

In the grounded reading setup fell by 0.010 ns at the typical and 0.006 ns
at the fast corner, and by 0.017 ns in mode ``shift`` at the slow corner.
The output budgets lost most after the registers (``output_setup`` at the
slow corner from +2.720 to +2.491 ns). Slew, capacitance and fanout stayed
within their limits, the nearest being ``rebuffer3636/Y`` at 591.3 fF
against 600 fF. In the first round, with 0.6 um from Metal5 fill to other
Metal5, the grounded reading gave +0.007 ns of setup and ``rebuffer3636/Y``
broke its limit at 601.5 fF, and the router reading gave +0.193 ns.

With fill the worst setup paths move from the correlator's multiplier to the
paths from the pre-trigger register into the contexts. Their long net
driven by ``u_readout.u_contexts._04833_`` (a ``sg13g2_nand2_2``) then
carries 453 fF with a 2.2 ns slew. The five worst core_clk setup paths of
each sign-off report are listed below (``g_context`` stands for
``u_readout.u_contexts.g_context``).

======================================================  ==========  ==========
Path, setup at the slow corner (ns)                     Unfilled    Grounded
======================================================  ==========  ==========
``u_ring.capture_ring[0]`` to ``u_diffmul.qi_low[23]``  +0.424      over 0.151
``u_ring.u_ring0.a_capture[1]`` to ``iq_low[23]``       +0.445      over 0.151
``u_ring.capture_ring[0]`` to ``qi_low[22]``            +0.568      over 0.151
``u_ring.u_ring0.a_capture[1]`` to ``iq_low[22]``       +0.604      over 0.151
``u_ring.u_ring2.a_capture[4]`` to ``iq_high[22]``      +0.622      over 0.151
``u_regs.cfg_pretrig[2]`` to ``g_context[0].lag[7]``    over 0.622  +0.086
``u_regs.cfg_pretrig[2]`` to ``g_context[1].lag[6]``    over 0.622  +0.092
``u_regs.cfg_pretrig[2]`` to ``g_context[13].lag[7]``   over 0.622  +0.106
``u_regs.cfg_pretrig[2]`` to ``g_context[2].lag[7]``    over 0.622  +0.110
``u_regs.cfg_pretrig[2]`` to ``g_context[17].lag[6]``   over 0.622  +0.151
======================================================  ==========  ==========

Hold is set by the same short paths with and without fill:
``u_bist.test_wdata[29]`` into the BIST port of ring memory 2 at +0.091 ns,
and ``u_diffmul.stage2_tag[33]`` to ``stage3_tag[33]`` at +0.097 ns
unfilled and +0.092 ns grounded.

6. Not checked
==============

- LVS, antennas and static IR drop of the filled layout, so the kit's
  extraction of the fill layers was not seen.
- Floating fill as it is: sign-off's extraction ignores it and the grounded
  reading is an upper bound. The memories' own timing with Metal5 fill
  above them, which their models do not include.
- The chip's TopMetal2 and whatever fill it places over the block.
- The hand-off views (Liberty, SPEF) of a filled block, which would have to
  be written from an extraction that sees fill.

7. Recommendation
=================

The block can meet every density rule that it owns with fill on its own
layers, and the drawn rules stay clean with that fill. Activ is the rule
that only the block can meet, since no chip fill can place Activ inside its
rows, and it passes by 0.78 points. The timing cost of the block's own fill
is known: setup at the slow corner falls by 0.077 ns in the router's reading
and by 0.338 ns in the pessimistic grounded one, which still leaves
+0.086 ns, and hold does not get worse. A chip fill of unknown spacing could cost
more, as the round with 0.6 um on Metal5 shows (+0.007 ns and one
capacitance miss).

The recommendation is therefore to deliver the block filled on its own
layers and to sign it off with fill, on these conditions:

- the chip places no fill inside the block's outline except on TopMetal2,
  and the integration notes say so;
- sign-off's timing reads the grounded copy (or another extraction that sees
  fill), because its own extraction of the filled DEF reports unfilled
  timing, and the hand-off views are written from that extraction;
- an ECO round on the filled extraction sizes up the drivers of the few
  long nets named in section 5 to win back setup margin before release.

If fill is left to the chip instead, the chip must be told the cost
measured here and the Activ density that the block alone sets (34.58%).

8. Decision
===========

The block is delivered filled on its own layers. The fill of this run
became the flow's fill stage after the ECO round (``flow/fill.tcl`` and
``flow/fill_activ.py``, with ``flow/fill_rules.json``), and sign-off reads
the filled DEF and GDS. The stage writes the same DEF as this probe byte for
byte, and the same GDS shapes. The reasons are these:

- The block's LEF view obstructs Metal1 to Metal5 over the whole die, so a
  chip fill tool that honours it places nothing inside the block, and the
  800 um window rules of the chip would fail over it.
- Activ fill inside the rows can come from the block alone.
- Every density rule that the block owns passes with this fill, and the
  drawn rules, routing and LVS stay clean (``--only routing,lvs`` on the
  filled layout passed 6 of 6 and 11 of 11 items).
- Setup stays met in every reading, +0.086 ns in the pessimistic grounded
  one, and hold does not move.

Sign-off's extraction does not see the fill, so its timing of the filled
block equals that of the unfilled one. That limit of the command is listed
in ``signoff/pending`` with the grounded and the router's readings of this
run standing in. The density rules stay off in the sign-off configuration,
because TM2.c belongs to the chip and cannot pass in the block. No ECO round
on the filled extraction was run, so the margin of the grounded reading was
not won back.

