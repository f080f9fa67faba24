.. ============================================================================
.. 24_freeze_and_layout.rst
.. Run 24: RTL freeze of release 2.0, layout and closure
.. ============================================================================

=====================================================
Run 24: RTL freeze of release 2.0, layout and closure
=====================================================

The RTL of release 2.0 froze at commit 9915652 with the seven steps of run 23. The layout ran the
released flow and floorplan plan on the new outline, with two flow changes made for this release:
scan chains stitched by clock gate, and a larger SRAM clock lead. This record gives the freeze, the
flow changes and the routed result of the clean-checkout build of run 26, which is the layout of
record.

1 Freeze and outline
====================

The synthesis at the freeze gives 30,902 synth_cells, 29,962 logic_cells, 6,949 flip-flops (99.8%
behind clock gates) and 588,575 um2 of cells. With the flip-flops counted at their scan twins and
the seven SRAMs, the instance area is 1,043,027 um2 (the floorplan stage's ``outline:`` line). At
52% the core needs 2,005,821 um2. ``scripts/outline.py`` searches the row and site grid for the core
nearest 52% whose die lies within 0.1% of 4:1, with the insets of release 1.0::

   python3 scripts/outline.py --area 1043027
   rows 183 sites 6037 margin_x 26.40 core 2897.76 x 691.74 um die 2950.56 x 737.10 um (4.003:1)
   die area 2174858 um2 utilization 52.03%

No exact 4:1 die comes within 0.1% of 52% at this area, since an exact die needs an even row
count: 182 rows fill their core to 52.63% and 184 rows to 51.52%. The floorplan check allows the die 0.1% off 4:1
and the core 0.1% off 52%, and passes::

   PASS  aspect               die 2950.56 x 737.10 um, 4.003:1
   PASS  frozen_outline       core 2897.76 x 691.74 um, frozen 2897.76 x 691.74 um
   PASS  frozen_utilization   52.03 % of the core, target 52 %

The die is 133.92 um narrower and 34.02 um lower than release 1.0's, 8.6% less area. The pin edges
and the SRAM rows are placed by the same rules as before, so the sample pins stay in the gap
between the first two north SRAMs, now at 821 to 957 um, and the descriptor pins between the last
two south SRAMs, at 2,025 to 2,129 um. The integration notes give every pin.

2 Scan chains by clock gate
===========================

Release 1.0 stitched each chain by location alone, so consecutive cells often sat under different
clock gates, and 3,853 of its links changed gate. The skew between two leaves falls on a scan path
with no logic to absorb it, which left 1,056 hold buffers on scan data (run 18). The stitch now
finds each flip-flop's clock gate by walking back from its clock pin through buffers and
inverters, cuts each gate's flip-flops into pieces of at most 100 um half-perimeter
(``scan_piece_reach``), and stitches piece by piece, by location within a piece and between pieces.
Chain lengths stay balanced (861 or 862 on the seven ``clk`` chains, 920 on ``hclk``). On the
release 1.1 RTL at the release 1.0 outline this cut the gate changes from 3,853 to 1,330 for 7%
more scan wire, and 60, 100 and 150 um pieces gave 526, 401 and 370 scan-data buffers at the
routed stage, so 100 um was kept. On the release 2.0 layout the class holds 472 buffers (run 25).

3 SRAM clock lead
=================

In release 1.0, 754 hold buffers sat on 392 SRAM data pins, although the SRAM clocks led the
registers by 0.778 ns. The cause was found on release 1.0's clock-tree database, with that stage's
own hold buffers taken out and all 448 ``A_DIN`` pins timed at the fast corner:

====================================================  ===============  ===============
Item, fast corner                                     Mean             Range
====================================================  ===============  ===============
SRAM ``A_CLK`` arrival, late (+5%)                    0.772 ns         0.687-0.848 ns
Launching flip-flop clock arrival, early (-5%)        1.019 ns         0.982-1.065 ns
Lead seen by the hold check                           0.247 ns         0.183-0.335 ns
SRAM data hold in the Liberty                         0.372 ns         up to 0.41 ns
Data path, clock to output and selector               0.258 ns         0.204-0.603 ns
Slack without hold buffers                            0.112 ns         0.020-0.450 ns
====================================================  ===============  ===============

The 0.78 ns lead is a slow-corner figure. The trees are 2.4 times quicker at the fast corner and
the 5% derates take 0.09 ns, so about 0.25 ns is left, less than the SRAMs' own hold time. Every pin
still met hold without buffers, but the flow repairs to a margin of 0.1 ns, and 231 of the 448 pins
lay under it. At the routed stage extracted wires sharpen the data edges, and the SRAM's hold time
grows to 0.39 ns with them, so the routed repair padded again. The lead is now aimed at 1.1 ns at
the slow corner (``sram_lead``). The trunk reaches it by taking pad cells off the SRAM taps, and
the registers' aim is unchanged. The clock report of release 2.0 measures at least 1.023 ns at the
slow corner and 0.414 ns at the fast corner, and the SRAM class holds 49 buffers (run 25). The worst
setup slack into an SRAM input was 1.40 ns in release 1.0, so the earlier SRAM clock costs no
setup.

4 Routed result
===============

The flow ran at eight threads from synthesis to the routed repair in the clean checkout of run 26.
Global routing ended with an overflow of 5 tracks on 5 gcell edges, which detailed routing
resolved with no violations, and the antenna checks found no violation. The repairs inserted 764
and 467 buffers with 165 hold buffers at the clock tree, 170 buffers with 85 hold buffers at global
routing, and 745 hold buffers on the extracted layout.

===================================  ====================  ===================
Figure                               Release 1.1 (run 20)  Release 2.0
===================================  ====================  ===================
clk setup, slow, func                +0.769 ns             +0.793 ns
clk hold, slow / fast                +0.333 / +0.095 ns    +0.373 / +0.143 ns
hclk setup, slow                     \-                    +1.858 ns
clk insertion, slow                  2.092 to 2.377 ns     2.014 to 2.342 ns
clk register skew, slow / fast       0.284 / 0.101 ns      0.329 / 0.111 ns
hclk register skew, slow / fast      0.101 / 0.041 ns      0.062 / 0.027 ns
SRAM clock lead, slow / fast         0.779 ns / \-         1.023 / 0.414 ns
Placed cells, without fill           49,021                41,549
Hold buffers                         2,031 (release 1.0)   999
===================================  ====================  ===================

The worst ``clk`` paths at the slow corner run from the detection queue's first word into the
divider's remainder, in the estimator, a unit that release 2.0 left unchanged::

   0.793 clk  u_det_queue.word1[0]  ->  u_estimator.u_divider.remainder[10]
   0.805 clk  u_det_queue.word1[0]  ->  u_estimator.u_divider.remainder[2]
   0.808 clk  u_det_queue.word1[0]  ->  u_estimator.u_divider.remainder[8]

The worst ``hclk`` paths run from ``ahb_haddr[9]`` into the read data register (+1.858 ns). The
recovered units have more slack than these: the slice's one-sum tree, the derotator's shared adder
and the CFAR's carried product all close without showing among the worst paths.

5 Trial layouts
===============

Two trial layouts before the freeze measured the two-of-six share, which the recovery raises
(run 23, section 4). Both ran the flow of commit 304d7a4 in a separate build with a trial outline.

=====  ==================  ===========  ========  ============  =========  =========
Trial  RTL                 Outline      Full      Two of six    Setup      Hold
=====  ==================  ===========  ========  ============  =========  =========
1      step 2 (1418e91)    185 x 6,100  25.71 mW  45.7%, FAIL   +0.736 ns  +0.141 ns
2      step 3 (5308ead)    184 x 6,085  25.59 mW  44.3%         +0.462 ns  +0.134 ns
=====  ==================  ===========  ========  ============  =========  =========

Trial 2 used a west and east inset of 21.60 um, which the freeze did not keep. Its figures decided
that the steps after it should cut shared power.
