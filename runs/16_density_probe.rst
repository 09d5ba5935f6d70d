.. ============================================================================
.. 16_density_probe.rst: the kit's density rules on the unfilled layout
.. ============================================================================

===================================
Run 16: density rules probe
===================================

1. Cause
========

Sign-off leaves the kit's density rules out unless its configuration asks
for them, and every whole run so far has noted that density was not
checked. This run measured what they give on the layout of run 15.

2. Run
======

A copy of the sign-off configuration with ``[decks] density = true``, in
``build/probe`` and not committed, was run with ``--only drc`` on the ECO
layout of commit bbef421. The drawn rules passed as in run 15, and twelve
density rules failed::

    FAIL  drc          3 of 15 items passed, 1565 s
      fail rule/AFil.g: Min. global Activ density [%]: 35.00
      fail rule/M1.j .. M5.j: Min. global Metal1 to Metal5 density [%]: 35.00
      fail rule/M2Fil.h: 15 of 'Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'
      fail rule/M3Fil.h, M4Fil.h: 11 windows each; M5Fil.h: 15 windows
      fail rule/TM1.c: Min. global TopMetal1 density [%]: 25.00
      fail rule/TM2.c: Min. global TopMetal2 density [%]: 25.00

3. Decision
===========

The layout has no metal or Activ fill, so every density rule of the kit
fails. TopMetal2 belongs to the chip, so TM2.c cannot be met inside the
macro, and the global rules are judged over the whole chip. Fill and the
density check are therefore left to chip integration, and the item is listed
in ``signoff/pending`` with these figures. The committed configuration keeps
the density rules off.
