.. ============================================================================
.. 14_handoff_views.rst
.. Run 14: hand-off views of the exact-outline layout
.. ============================================================================

==================================================
Run 14: hand-off views of the exact-outline layout
==================================================

The views were written from the routed layout of run 11 (commit cea46e3) with ``make views
handoff compare-views density``. This run checks what the chip's tools will read in them.

1 Abstract
==========

The abstract of runs 05 to 09 obstructed all of TopMetal1, the supply pins' own layer included, so
a chip router that treats a pin under an obstruction as unreachable could not drop its TopMetal2
vias onto the block's straps. The abstract stage now rewrites the LEF from the database. Every
layer the block uses is obstructed over the die minus the pin shapes on it, and TopMetal2 has no
obstruction. Each signal pin carries the gate area of the cell pins that it drives, or the
diffusion area of the cell pin that drives it, read from the cell LEF in the stage. The excerpts
below show a supply pin, the TopMetal1 obstruction with its openings between the straps, an input
and an output::

    PIN VDD
      DIRECTION INOUT ;
      USE POWER ;
      PORT
        LAYER TopMetal1 ;
          RECT  3025.1 22.46 3027.3 748.66 ;
          RECT  2949.5 22.46 2951.7 748.66 ;
    ...
    OBS
      LAYER TopMetal1 ;
        RECT 0 0 3084.48 22.05 ;
        RECT 0 22.46 38.9 748.66 ;
        RECT 41.1 22.46 76.7 748.66 ;
        RECT 78.9 22.46 114.5 748.66 ;
    ...
    PIN s_axis_tdata[0]
      DIRECTION INPUT ;
      ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.109200 LAYER Metal2 ;
    ...
    PIN m_axis_tdata[0]
      DIRECTION OUTPUT ;
      ANTENNADIFFAREA 0.708600 LAYER Metal3 ;

``scripts/check_abstract.py`` checks that the supply pins lie on TopMetal1 under no obstruction,
that nothing is obstructed above it, that every signal pin is open and on the boundary, that each
used layer is covered apart from the pins, and that every signal pin has antenna values. On the
abstract of run 08 it failed with 79 of 79 supply shapes and 184 of 184 signal pins under an
obstruction and one pin (``ahb_htrans[0]``, unread by design) without antenna values. On this
layout it passed all 12 items, and the LEF reads back into the router without warnings.

2 Liberty views
===============

The slow and fast views are written one corner per session. ``make compare-views`` times a few of
their arcs in a wrapper of the view and the same arcs on the routed netlist with the corner's SPEF
and the constraints without input drivers, one corner per session. Each arc is taken at the port
of its interface that the block finds worst. The view's setup and hold arcs match the block within
2 ps. Its clock-to-output arcs leave out the constraints' 5% OCV derate, so they differ from the
block by that derate and agree within 3 ps once the same derate is applied to the view.

The comparison was first made on the views of run 11's layout and then repeated on those of the
final layout, the trunk of commit c4044fc in the build of run 16, which the tables below give.
Times are in ns and capacitances in pF. The difference is the view with the derate minus the
block.

======================  =================  =========  =========  =========  ===========
Arc, slow corner        Port               View       View, OCV  Block      Difference
======================  =================  =========  =========  =========  ===========
Setup                   s_axis_tdata[1]    -1.0208    -1.0208    -1.0208    0.0000
Hold                    s_axis_tdata[5]    1.4364     1.4364     1.4364     0.0000
Late clock to output    m_axis_tdata[44]   3.1333     3.2900     3.2873     +0.0027
Early clock to output   m_axis_tdata[45]   2.7664     2.6281     2.6281     0.0000
Setup                   ahb_haddr[2]       3.9920     3.9920     3.9909     +0.0011
Late clock to output    ahb_hrdata[20]     2.3928     2.5124     2.5104     +0.0020
Early clock to output   ahb_hrdata[29]     1.6672     1.5838     1.5840     -0.0002
Pin capacitance         clk                0.0457     0.0457     0.0457     0.0000
Pin capacitance         hclk               0.0204     0.0204     0.0204     0.0000
======================  =================  =========  =========  =========  ===========

======================  =================  =========  =========  =========  ===========
Arc, fast corner        Port               View       View, OCV  Block      Difference
======================  =================  =========  =========  =========  ===========
Setup                   s_axis_tdata[7]    -0.4466    -0.4466    -0.4465    -0.0001
Hold                    s_axis_tdata[3]    0.6058     0.6058     0.6057     +0.0001
Late clock to output    m_axis_tdata[44]   1.3135     1.3791     1.3777     +0.0014
Early clock to output   m_axis_tdata[45]   1.1645     1.1063     1.1062     +0.0001
Setup                   ahb_haddr[5]       1.4009     1.4009     1.3989     +0.0019
Late clock to output    ahb_hrdata[20]     0.8947     0.9394     0.9393     +0.0001
Early clock to output   ahb_hrdata[29]     0.6624     0.6292     0.6293     -0.0001
Pin capacitance         clk                0.0498     0.0498     0.0498     0.0000
Pin capacitance         hclk               0.0197     0.0197     0.0197     0.0000
======================  =================  =========  =========  =========  ===========

Without the derate, the view's late clock-to-output is up to 0.154 ns early at the slow corner and
its early clock-to-output up to 0.138 ns late, which the integration notes state. The comparison
is a report and has no pass bound.

3 Hand-off folder and density
=============================

``make handoff`` gathered the GDS, LEF, both Liberty views, the scan-inserted and routed netlists,
both SPEF files, the SDC of each mode and the three routed power reports with their summary into
``build/acq_bank/handoff``, with a manifest of sizes, SHA-256 sums and the commit. With one power
report removed it stopped with ``handoff: missing or empty`` and left no folder.

``make density`` measured the GDS against the kit's density rules in 83 s. Every layer but GatPoly
is under its minimum, and none is over a maximum. The block has no fill, which the integration
notes leave to the chip's fill step.

==========  ========  ============  =========  ===========
Layer       Density   800 um        Minimum    Window
                      windows                  minimum
==========  ========  ============  =========  ===========
Activ       32.51%    31.56-33.57%  35%        25%
GatPoly     21.38%    \-            15%        \-
Metal1      26.12%    25.23-27.95%  35%        25%
Metal2      11.03%    9.13-12.81%   35%        25%
Metal3      13.48%    10.87-15.73%  35%        25%
Metal4      10.54%    7.99-11.99%   35%        25%
Metal5      12.03%    9.22-15.22%   35%        25%
TopMetal1   5.37%     \-            25%        \-
==========  ========  ============  =========  ===========

Not checked here: the chip's own router on the abstract, and the kit's density deck itself, whose
rule values the density script reads but whose run it does not repeat.
