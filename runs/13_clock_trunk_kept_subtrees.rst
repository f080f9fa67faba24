.. ============================================================================
.. 13_clock_trunk_kept_subtrees.rst
.. Run 13: spine trunk above the balanced subtrees
.. ============================================================================

===============================================
Run 13: spine trunk above the balanced subtrees
===============================================

The first trunk (run 12) met the planned 0.8 ns SRAM clock lead, but the tree builder rebuilt
and balanced every tree below its taps on its own, so skew, insertion, hold buffers and clock
power all came out worse than the balanced tree. The trunk stage (``flow/clock_trunk.tcl``) was
rewritten so that it replaces only the top of ``clk`` and keeps every subtree below the first
gates, registers and SRAMs exactly as the balanced tree built it. It was run from the same placed
database of the frozen 4:1 outline as run 12, at four threads, through the whole clock-tree stage
with its func and shift repair unchanged.

1 Changes from the first trial
==============================

The balanced tree is built first on both clocks, as before. Its top on ``clk`` (118 buffers and
inverters above 63 first-level sinks) is removed, and nothing below the sinks is built again, so
``clock_tree_synthesis`` is no longer called on any tap net. The slice root gates are no longer
moved before the tree is built, and their subtrees are those of the balanced tree.

* Each slice SRAM leaves its slice's subtree (18 leaf buffers go with it) for a copy of the slice
  root gate with the same GATE and SCE nets, placed at the SRAM clock pin.
* A chain of inv_16 cells every 400 um runs from the west port to the middle band of the core and
  along it to the easternmost group (7 cells).
* Every slice root gate, every SRAM clock gate and the queue SRAM has a tap of its own. The other
  44 sinks (spine gates and the ungated synchronizer and handshake registers) are grouped along the
  spine, a group ending where a sink lies more than 300 um from its first. Each tap sits at its
  group's centroid and hangs on the nearest trunk node below the fanout limit. It is a buf_8, or an
  inv_8 on a node that carries the inverted clock. A group of more than eight sinks is split into
  leaves (buf_8) by subtree depth.
* The subtree depth of every sink (mean register arrival below it less its own clock pin arrival)
  is measured on the balanced tree before its top is removed. It runs from 0 for a register to
  1.32 to 1.46 ns for a slice root gate.
* Pads (dlygate4sd3_1, dlygate4sd1_1, buf_1) are added one a round at the highest tap, leaf or
  sink whose sinks all need more delay, until every sink's registers are within 0.05 ns of a
  fixed aim, the latest sink mean before padding, and every SRAM clock 0.8 ns ahead of it.
* The stage stops with an error unless the clock buffers below the sinks are those of the balanced
  tree less the SRAM leaves. With one stray buffer added below slice 0 it failed as it should.

.. code-block:: text

   clock_trunk: 118 cells of the tree top removed, 63 sinks below them, 2564 clock buffers below the sinks
   clock_trunk: 6 SRAM clock gates, 18 buffers removed with the SRAM leaves
   clock_trunk: 7 trunk cells, 20 taps
   clock_trunk: aim 2.358 ns late at the registers, set by g_slice\[2\].u_slice.u_root_gate.u_cell/CLK
   clock_trunk: 132 pad cells in 8 rounds
   clock_trunk: 2546 clock buffers below the sinks

The trunk was first built of buf_16 cells every 500 um. Each stage with its wire and the tap wires
hanging on it took 0.16 to 0.20 ns, so the slice root gates were clocked at 1.10 to 1.21 ns
against 0.74 to 0.88 ns in the balanced tree, whose top is made of inv_8 cells about 400 um
apart. Those gates have the deepest subtrees, so they set the aim (2.535 ns late) and the latest
registers reached 2.533 ns, past the clock report's insertion limit of 2.50 ns. A buf_16 spacing
of 1,000 um was worse (aim 2.727 ns late), because the heavier trunk nets lose more than the
buffers save. An inverter is one stage where a buffer is two, and the inv_16 trunk brings the aim
down to 2.358 ns. The aim is also taken after the taps are legally placed, and every sink then
lands 0 to 0.045 ns early of it.

The aim stays fixed during padding. Taken again every round, it climbed with each pad that
overshot (3.92 ns late after 30 rounds and 847 pads, stopped). Hanging all six slice taps on the
one node nearest their centroid was also tried and dropped, because it pushed other taps to later
nodes and a CFAR gate set a later aim (2.593 ns).

2 Results
=========

The table below compares the balanced tree and both trunk trials at the end of the clock-tree
stage, with the figures and method of run 12. The balanced and first trunk columns are those of
run 12. Insertion and skew are taken at the register clock pins at the slow corner, midway between
early and late arrival, with placement-estimated wires. Clock buffers include the trunk, taps,
leaves and buffer pads, and the delay-cell pads are counted apart. Clock power is the Clock group
at the typical corner with the workload activity (150 us to the end of the run) on each stage's
netlist with the placement estimates written as SPEF.

=====================================  ======================  ======================  ======================
Figure                                 Balanced                Trunk, trial 1          Trunk, trial 2
=====================================  ======================  ======================  ======================
clk levels                             19                      20                      21
clk clock buffers                      2,666                   2,669                   2,673 and 39 delay
clk clock gates cloned                 0                       6                       6
clk insertion at registers             2.034 to 2.172 ns       2.077 to 2.781 ns       2.148 to 2.328 ns
clk register mean                      2.092 ns                2.534 ns                2.251 ns
clk skew                               0.138 ns                0.704 ns                0.180 ns
hclk levels, buffers                   10, 274                 10, 274                 10, 274
hclk insertion at registers            1.040 to 1.132 ns       1.040 to 1.130 ns       1.040 to 1.132 ns
hclk skew                              0.092 ns                0.090 ns                0.092 ns
SRAM lead, slices 0 to 5               0.372, 0.642, 0.620,    0.757, 0.809, 0.725,    0.809, 0.758, 0.793,
                                       0.626, 0.628, 0.669 ns  0.752, 0.801, 0.721 ns  0.806, 0.741, 0.765 ns
SRAM lead, queue                       0.608 ns                0.909 ns                0.791 ns
Hold buffers added                     615                     764                     553
Setup WNS, func / shift                +0.52 / +0.67 ns        +0.29 / +0.38 ns        +0.84 / +0.35 ns
Hold WNS, func / shift                 +0.10 / +0.10 ns        +0.10 / +0.10 ns        +0.10 / +0.10 ns
Clock power, full load                 9.01 mW                 16.19 mW                8.78 mW
Total power, full load                 67.1 mW                 74.6 mW                 66.9 mW
=====================================  ======================  ======================  ======================

Keeping the subtrees brings the skew from 0.70 to 0.18 ns and the insertion under the limit. Every
SRAM clock is 0.74 to 0.81 ns ahead of the register mean, hold repair inserts 62 fewer buffers than in the balanced tree, and func
setup gains 0.32 ns. Shift setup loses 0.32 ns. Setup repair inserted 1,219 buffers in the stage
against 1,014 for the balanced tree (RSZ-0040, func and shift). The buf_16 trunk gave 0.203 ns of
skew, 2.427 ns of register mean, 316 hold buffers, +0.91 / +0.40 ns of setup and 8.84 mW of clock
power.

3 Routed comparison
===================

At the tree stage the second trial was mixed, so it was taken through routing and the timing ECO
from the same placement as run 11 (commit 1f6d927 with ``clock_structure trunk``), and measured by
the clock report, the routed power run and the sign-off command's checks other than the decks. The
balanced column is run 11's layout.

=====================================  ======================  ======================
Figure                                 Balanced (run 11)       Trunk, trial 2
=====================================  ======================  ======================
clk insertion, slow                    1.985 to 2.186 ns       2.092 to 2.377 ns
clk mean insertion, slow               2.077 ns                2.223 ns
clk register skew, slow / fast         0.201 / 0.066 ns        0.284 / 0.101 ns
SRAM lead, least, slow                 0.515 ns                0.778 ns
hclk insertion, slow                   1.048 to 1.151 ns       1.048 to 1.149 ns
Hold buffers, tree / route / ECO       615 / 220 / 1,060       553 / 407 / 1,068
Setup, sign-off                        +0.528 ns               +0.363 ns
Hold, sign-off                         +0.115 ns               +0.095 ns
Clock-tree cells' power, full load     7.821 mW                6.576 mW
Clock group power, full load           8.630 mW                8.430 mW
Standard cells, full load              35.989 mW               35.844 mW
Two of six, idle                       42.3%, 5.4%             42.2%, 5.1%
Shared logic, full load                17.6%                   16.3%
Power, sign-off workload               64.79 mW                64.65 mW
Cell area                              902,181 um2             901,100 um2
=====================================  ======================  ======================

The power figures are standard-cell power at the typical corner with the testbench's activity on
the extracted routed netlist (``make power-routed``). The trunk's clock-tree cells take 16% less
power than the balanced tree's. Most of the saving is in the shared part of the tree, the cells
that no slice clock gate can stop, which shrinks from 51 cells (0.878 mW) to 12 (0.125 mW), and
the shared logic falls to 16.3% of full load, inside the plan's allowance of 17.5%. Every SRAM
clock leads the registers by about the planned 0.8 ns. The trunk costs 0.08 ns more register skew
and 0.15 ns more mean insertion, both inside the specification's bounds, and 0.17 ns of setup slack,
of which +0.36 ns remains.

The sign-off command's size, placement, structure, bench, grid, antenna, crossings, macros,
electrical, parasitics, corners, slack, equiv, power, exceptions, constrained, clocks, sdc,
routing, gatesim, ir, rtl and goals checks passed on the trunk layout (23 of 23 run), so the
cloned SRAM clock gates are proved equal to the synthesized netlist and pass the gate-level runs.

4 Result
========

The trunk of the second trial is selected (``clock_structure trunk``, commit following this run).
It is the plan's structure, it meets every bound of the clock report with the planned SRAM lead,
and it lowers the clock power and the shared logic's share below the plan's allowance. The balanced
tree remains one setting away. The first trunk trial stays in the flow's history only.

Not checked at the tree stage: the fast-corner insertion and skew, and which endpoints set the
shift setup slack. As in run 12, the power run at the tree stage bypassed its missing-parasitics
check for the tie cells' nets; the routed power run needed no bypass.
