.. ============================================================================
.. 31_freeze_and_layout.rst
.. Run 31: RTL freeze of release 3.0, spare cells and layout at 6.25 ns
.. ============================================================================

=====================================================================
Run 31: RTL freeze of release 3.0, spare cells and layout at 6.25 ns
=====================================================================

The RTL of release 3.0 froze at commit 767a8f3, the staging change of run 30, and stayed unchanged
to the design commit of the release. The layout was built at 6.25 ns on release 2.0's outline and
pins, with a new stage of spare cells, and closed with the hold changes of run 32. This record gives
the freeze, the spare cells and the routed result of the design commit 6e7c625, whose clean-checkout
sign-off is run 33.

1 Freeze
========

The synthesis at 6.25 ns gives 30,716 synth_cells, 29,896 logic_cells and 6,948 flip-flops, 99.8%
of them behind clock gates, with 580,457 um2 of cells. With the flip-flops counted at their scan
twins and the seven SRAMs the instances take 1,034,874 um2, which fills release 2.0's frozen core of
2,897.76 x 691.74 um to 51.6% (the floorplan stage's ``outline:`` line). The outline is not derived
again: the die stays 2,950.56 x 737.10 um with 183 rows of 6,037 sites, and every signal pin is
placed from the table of release 2.0's routed DEF. The floorplan check and the pin check pass::

   PASS  frozen_outline       core 2897.76 x 691.74 um, frozen 2897.76 x 691.74 um
   pin_table: PASS 184 signal pins as in flow/pins.txt

2 Spare cells
=============

``flow/spare_cells.tcl`` runs after scan stitching, on the globally placed database, and before
detailed placement. It places eight groups of 19 cells, 152 in all (0.49% of the synthesized
cells): one at the median of each slice's cells and two in the spine, cut by x at the median of its
cells. A group holds three NAND2, three NOR2, an AOI21, an OAI21, an XOR2, a MUX2, three inverters,
three buffers, two scan flip-flops and one tie-low cell that ties every input. Outputs are open.
The gates are set dont_touch. The flip-flops are not, since a dont_touch flip-flop stops the tree
builder. A flip-flop with its clock pin tied low is an unclocked register, which the timer's
check_setup reports, so each spare flip-flop hangs on the nearest clock gate whose flip-flops all
belong to one unit, and sits in reset with scan enable off. The idle-cell removal and the floorplan
check leave the cells by their ``spare_`` names, and the check counts them::

   PASS  spare_cells          152 spare cells in 8 groups, 152 configured
   PASS  spare_inputs         0 spare inputs open
   PASS  chain_cover          6948 of 6948 flip-flops in chains, 16 spare flip-flops outside

On release 2.0's RTL at 7.35 ns the spare stage moved the worst setup path, the sample input into
the code store's copy gate, by 26 um and took 0.10 ns from the routed setup slack. At 6.25 ns the
routed setup at the flow's slow corner went from +0.250 ns without spares to +0.085 ns with them,
on the slices' tap sums, before the hold changes of run 32.

3 Routed result
===============

Global routing ends with 4 gcell edges over their adjusted capacity by 4 tracks, all with free
tracks, and detailed routing with no violation. The flow's own extraction gives, at 6.25 ns::

   clk    slow  max  worst slack    0.200 ns
   clk    slow  min  worst slack    0.129 ns
   clk    fast  min  worst slack    0.031 ns

The routed DEF has MD5 29b36f5207b36e9b9aac06a9c57e6ebd, the same from the worktree, the main
checkout and the clean checkout of run 33. At the slow corner of the 160 MHz grade's sign-off the
worst ``clk`` paths run from ``s_axis_tvalid`` into the code store's previous-word register
(+0.226 ns) and from the detection queue into the divider (+0.263 ns). Run 33 gives the figures. ``make clock-report`` reads at the slow corner:

==========================================  ===================  ===================
Figure                                      ``clk``              ``hclk``
==========================================  ===================  ===================
Insertion at registers                      2.101 to 2.395 ns    0.855 to 0.929 ns
Register skew, slow / fast                  0.293 / 0.148 ns     0.074 / 0.044 ns
SRAM clock lead, slow / fast                1.021 / 0.401 ns     \-
Utilization                                 55.7%                \-
==========================================  ===================  ===================

The skew holds the bound of 0.31 ns by 17 ps. Before the routed stages took the kit's via
resistance (run 32), the report read 0.222 ns on a layout without the hold changes. The sign-off's
own skew figure, which counts differently, is 0.288 ns.
