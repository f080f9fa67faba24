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
0.1 ps. Its clock-to-output arcs leave out the constraints' 5% OCV derate, so they differ from the
block by that derate and agree within 2 ps once the same derate is applied to the view.

Times are in ns and capacitances in pF. The difference is the view with the derate minus the
block.

======================  =================  =========  =========  =========  ===========
Arc, slow corner        Port               View       View, OCV  Block      Difference
======================  =================  =========  =========  =========  ===========
Setup                   s_axis_tdata[7]    -0.8472    -0.8472    -0.8471    -0.0001
Hold                    s_axis_tdata[0]    1.3767     1.3767     1.3766     +0.0001
Late clock to output    m_axis_tdata[7]    2.8812     3.0252     3.0243     +0.0009
Early clock to output   m_axis_tdata[29]   2.7333     2.5966     2.5980     -0.0014
Setup                   ahb_haddr[7]       3.5874     3.5874     3.5871     +0.0003
Late clock to output    ahb_hrdata[1]      2.3523     2.4700     2.4681     +0.0019
Early clock to output   ahb_hrdata[29]     1.6709     1.5874     1.5876     -0.0002
Pin capacitance         clk                0.0292     0.0292     0.0292     0.0000
Pin capacitance         hclk               0.0210     0.0210     0.0210     0.0000
======================  =================  =========  =========  =========  ===========

======================  =================  =========  =========  =========  ===========
Arc, fast corner        Port               View       View, OCV  Block      Difference
======================  =================  =========  =========  =========  ===========
Setup                   s_axis_tdata[7]    -0.3482    -0.3482    -0.3481    -0.0001
Hold                    s_axis_tdata[0]    0.5465     0.5465     0.5464     +0.0001
Late clock to output    m_axis_tdata[7]    1.1507     1.2082     1.2076     +0.0006
Early clock to output   m_axis_tdata[8]    1.0972     1.0423     1.0422     +0.0001
Setup                   ahb_haddr[10]      1.3562     1.3562     1.3562     0.0000
Late clock to output    ahb_hrdata[1]      0.8856     0.9298     0.9297     +0.0002
Early clock to output   ahb_hrdata[29]     0.6660     0.6327     0.6327     0.0000
Pin capacitance         clk                0.0303     0.0303     0.0303     0.0000
Pin capacitance         hclk               0.0202     0.0202     0.0202     0.0000
======================  =================  =========  =========  =========  ===========

Without the derate, the view's late clock-to-output is up to 0.143 ns early at the slow corner and
its early clock-to-output up to 0.135 ns late, which the integration notes state. The comparison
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
