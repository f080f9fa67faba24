.. ============================================================================
.. 12_clock_distribution.rst
.. Run 12: spine trunk against the balanced clock tree
.. ============================================================================

===================================================
Run 12: spine trunk against the balanced clock tree
===================================================

The plan brings ``clk`` from the west port along the spine to the slices, with the SRAM clocks
tapped about 0.8 ns ahead of the registers. The present flow builds one balanced tree from the
port and then moves each SRAM clock pin to an earlier tap of its own branch, which leaves the SRAM
clocks only 0.37 to 0.67 ns ahead. A trunk structure was written as a stage of its own
(``flow/clock_trunk.tcl``, selected by ``clock_structure trunk`` in the settings) and run against
the balanced tree from the same placed database of the frozen 4:1 outline at commit 81beebf, both
at four threads, through the whole clock-tree stage with its func and shift repair.

Trunk structure. The router's balanced tree is built first on both clocks. Its top on ``clk``,
from the port to the first gates, registers and SRAMs (117 cells, 63 sinks), is then replaced by
a chain of buf_16 cells every 500 um from the port to the middle of the spine, halfway between
the outer SRAM columns, where it splits into three branches of three buf_16 cells each, one to
each column. Each column gets three taps: its slice pair's root gates, the spine units nearest
the column, and its SRAM clocks. Every SRAM clock pin of a slice is driven by a copy of that
slice's root gate (sg13g2_slgcp_1, same GATE and SCE nets), placed at the pin and fed from the
column's SRAM tap, so the SRAM clock still stops with its slice. The queue SRAM hangs on its
column's SRAM tap directly. Trees below the slice and spine taps are built with
``clock_tree_synthesis -clk_nets``, and buffers are then added ahead of the early taps until every
tap's register mean lies within 0.08 ns of the latest, and every SRAM tap 0.8 ns ahead of it.

.. code-block:: text

   clock_trunk: 117 cells of the tree top replaced, 63 sinks below them
   clock_trunk: tap means before padding clock_tap_slice_net_0 2.624 clock_tap_spine_net_0 2.073
                clock_tap_slice_net_1 2.470 clock_tap_spine_net_1 2.233 clock_tap_slice_net_2 2.686
                clock_tap_spine_net_2 2.484 clock_tap_sram_net_0 1.373 clock_tap_sram_net_1 1.316
   clock_trunk: 28 pad buffers at the taps
   [INFO CTS-0901]  Latency 1328.9 - 1879.5 ps, skew 550.6 ps, largest slew at a register 56.3 ps, wire 47674 um

Cause of the result. The slice root gates and most of each slice's registers are placed towards
the middle of the core, not under their SRAMs (slice 0 spans x = 158 to 1,498 um, its root gate
stands at x = 1,162 um), so the slice taps were moved to the branch node nearest their root gates.
The tree builder then rebuilt the whole tree below each listed tap, gated branches included, and
balanced each tap on its own: the trees below the taps have 0.27 to 0.70 ns of skew and 24,000 to
48,000 um of wire each, where the balanced tree holds all of ``clk`` within 0.14 ns. The trunk
meets the SRAM lead, but misses the skew and insertion limits of the clock report, needs more hold
buffers and spends 80% more clock power, so the balanced tree stays selected.

The table below compares the two structures at the end of the clock-tree stage. Insertion and
skew are taken at the register clock pins at the slow corner, midway between early and late
arrival as the clock report does, with placement-estimated wires. Levels count the cells from the
port to the deepest register, gates included. Hold buffers are those that hold repair inserted
in the stage (RSZ-0032, func and shift). Clock power is the timer's Clock group at the typical
corner with the testbench's workload activity (150 us to the end of the run, 613.8 us) on each
stage's netlist, with the placement estimates written as SPEF, the same for both.

=====================================  ======================  ======================
Figure                                 Balanced                Trunk
=====================================  ======================  ======================
clk levels                             19                      20
clk clock buffers                      2,666                   2,669
clk clock gates cloned                 0                       6
clk insertion at registers             2.034 to 2.172 ns       2.077 to 2.781 ns
clk register mean                      2.092 ns                2.534 ns
clk skew                               0.138 ns                0.704 ns
hclk levels, buffers                   10, 274                 10, 274
hclk insertion at registers            1.040 to 1.132 ns       1.040 to 1.130 ns
hclk skew                              0.092 ns                0.090 ns
SRAM lead, slices 0 to 5               0.372, 0.642, 0.620,    0.757, 0.809, 0.725,
                                       0.626, 0.628, 0.669 ns  0.752, 0.801, 0.721 ns
SRAM lead, queue                       0.608 ns                0.909 ns
Hold buffers added                     615                     764
Setup WNS, func / shift                +0.52 / +0.67 ns        +0.29 / +0.38 ns
Hold WNS, func / shift                 +0.10 / +0.10 ns        +0.10 / +0.10 ns
Clock power, full load                 9.01 mW                 16.19 mW
Total power, full load                 67.1 mW                 74.6 mW
=====================================  ======================  ======================

The clock report's limits are 0.35 ns of skew, 2.50 ns of insertion and 0.40 ns of SRAM lead.
The balanced tree misses only the lead of slice 0 (0.372 ns), and the trunk misses skew and
insertion. Both stages end with check_placement clean, and both workload simulations of the stage
netlists passed the bench (32.00 cycles a sample, latency 73 cycles). The stage run with
``clock_structure balanced`` gave the same figures as the previous script (register mean 2.194 ns, 534 hold endpoints, shift setup +0.67 ns).

Not checked: routing, extraction and sign-off of either structure; equivalence of the trunk
netlist with its cloned gates; the scan flush on it; the fast-corner insertion and skew; and the
power with extracted wires. The power run refused the placement estimates because the tie cells'
nets carry none, so its missing-parasitics check was bypassed for this comparison only.
