.. ============================================================================
.. 20_views.rst: hand-off views of the layout and their checks
.. ============================================================================

==================================
Run 20: hand-off views and checks
==================================

1. Views
========

``make views`` wrote the hand-off views of the ECO layout into
``build/views/``, and after run 18 of the filled layout, whose LEF and
Liberty views differ from the unfilled ones only in their first comment
line. Every stage has a stamp of its inputs' checksums. From no stamps the
target took 6 min 14 s on four threads; with nothing to do it takes about
2.5 s.

=====================  ================================  =================================================
View                   Stage                             Content
=====================  ================================  =================================================
GDS                    copy of the fill stage's GDS      top cell ``rooibos_bdp``, both memories merged
scan netlist           copy of the fill stage's netlist  chains stitched, fill cells removed
SPEF, three corners    sign-off's ``--only parasitics``  its extraction of the final DEF (76 to 90 s)
LEF abstract           ``flow/views_lef.tcl``            pins by side and layer, Metal1 to Metal5
                                                         obstructed, supply pins on TopMetal1
Liberty, three corners ``flow/views_lib.tcl``            mode ``func``, one session a corner, from
                                                         ``func.sdc`` without the driving cell
chain description      ``scripts/views_chains.tcl``      ports, clock, length and order of each chain
stand-alone SDC        ``flow/views_sdc.tcl``            both modes, reference registers named literally
=====================  ================================  =================================================

The LEF has 462 signal pins: 37 west and 40 east on Metal3, 385 south on
Metal2. 458 of them carry antenna areas (306 a gate area, up to 0.7254 um2 on
``core_clk``, and 152 a diffusion area, up to 0.7086 um2). The four address
bits that the block ignores reach no cell and carry none. The abstract writer
gives antenna values of its own, and the generator computes them again from
the kit's cell and memory LEFs and stops where they differ; all 458 agreed.

Each Liberty view has 302 setup arcs (300 inputs and the two resets), 300
hold arcs, 304 clock-to-output groups (152 outputs, late and early) and the
minimum and maximum clock tree arcs of both clock pins. ``scan_en`` and
``scan_mode`` have no arcs, since they are held by case analysis in mode
``func``. The figures at the first table point are listed below in ns.

==================================  ==============  ==============  ==============
Figure                              slow            typical         fast
==================================  ==============  ==============  ==============
``smp_valid`` setup / hold          -0.632 / 1.074  -0.465 / 0.748  -0.385 / 0.559
``m_axis_tvalid`` clock to output   2.417           1.526           1.029
``core_clk`` insertion, min to max  1.717 to 2.037  1.111 to 1.297  0.761 to 0.905
``cfg_clk`` insertion, min to max   1.673 to 2.039  1.054 to 1.268  0.696 to 0.842
==================================  ==============  ==============  ==============

Two builds from the same database gave byte-identical LEF, Liberty, SDC,
chain description and netlist. Only the SPEF files differ, in their date
line.

2. Checks
=========

The stand-alone SDC gave the worst slacks of the originals within 1 ps, and
the slack of port paths within 5 ps (largest differences 0.8 ps and
2.2 ps), in both modes at the slow and fast corners.

=============  ===================  ===================
Mode, corner   Original (ns)        Stand-alone (ns)
=============  ===================  ===================
func, slow     +0.4243 / +0.2215    +0.4243 / +0.2215
func, fast     +3.0377 / +0.0910    +3.0373 / +0.0910
shift, slow    +20.2145 / +0.2215   +20.2137 / +0.2215
shift, fast    +21.7537 / +0.0910   +21.7533 / +0.0910
=============  ===================  ===================

``make check-views`` timed each Liberty view with the LEF as a black box in
a wrapper with the port budgets, and compared the setup and hold slack of
every port (906 comparisons a corner) with the flat block's at that corner.
The tolerance is 20 ps, three times the largest difference of the intact
views and less than a 1% error of any slow-corner clock-to-output arc.

=========  ========================  ========================
Corner     Largest setup difference  Largest hold difference
=========  ========================  ========================
slow       -6.7 ps (bist_rdata[22])  -4.8 ps (bist_bm[29])
typical    -6.2 ps (bist_rdata[22])  +4.2 ps (bist_rdata[22])
fast       -5.1 ps (bist_rdata[22])  +3.8 ps (scan_out[5])
=========  ========================  ========================

3. Seen to fail
===============

Each check failed on a bad input:

* view check (``make check-views-damaged``): a copy of the slow view with
  the late clock-to-output arc of ``m_axis_tvalid`` 2% slower and the hold
  arc of ``smp_valid`` removed::

      m_axis_tvalid        setup      3.476     3.416     -59.1  m_axis_tvalid FAIL
      smp_valid            hold       0.739         -         -  smp_valid FAIL
      FAIL slow

  The typical view read in place of the slow one gave 907 failures.
* sign-off's rebuilt check: a scratch edit of one LEF rectangle and of one
  fast Liberty value each failed it; the committed copies were restored.
* LEF generator: a scratch kit LEF with a changed gate area, and a wrong pin
  layer, each stopped it.
* Liberty generator: case analysis on ``smp_valid`` lost its setup arc and
  stopped it.
* SDC comparison: a hold uncertainty of 0.060 ns (worst hold 10 ps off) and
  a missing figures file each failed it.

4. Not checked and weak points
==============================

* The wrapper needs propagated clocks: with ideal clocks the timer takes the
  model's clock tree arcs off every arc, which left differences of -1.75 ns
  and +2.03 ns.
* The setup and hold arcs carry the block's 5% derate and the clock-to-output
  arcs do not, so a top must derate this macro's cell delays exactly as the
  block does. Removing the derates in the wrapper moved output slacks by
  about 0.127 ns.
* The reset inputs are modelled as setup against the clock with the capture
  register's insertion, which overstates their slack by 1.8 to 1.95 ns at the
  slow corner in a top that reuses the block's bound.
* Only the table point of the block's own driver and 15 fF loads was
  compared. Other table points, pulse width, minimum period, the slew and
  capacitance limits and the LEF geometry were not.
* The models describe mode ``func`` alone.
* The sign-off helper of the constraints picks another reference register in
  the router than in openroad, so the stand-alone SDC and its comparison are
  written in openroad, as sign-off times.
* The Liberty views come from sign-off's extraction, which skips the fill
  (run 18).
