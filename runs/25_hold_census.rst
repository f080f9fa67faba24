.. ============================================================================
.. 25_hold_census.rst
.. Run 25: hold buffers of release 2.0 against release 1.0
.. ============================================================================

=======================================================
Run 25: hold buffers of release 2.0 against release 1.0
=======================================================

``make hold-census`` was run on the clean-checkout build of commit 9915652 (run 26), with the
census script of commit 9949a98. That script adds a class for clock-gate enables: the release 2.0
layout pads 13 of them, and the script of run 18 stopped on their endpoints, whose capture clock
it looked for at a register clock pin. The method is otherwise that of run 18: the routed netlist,
typical-corner parasitics and the ``workload`` activity, func mode, propagated clocks.

The layout holds 999 hold buffers, against 2,031 in release 1.0. They take 7,809 um2 and 0.154 mW
at full load, 0.60% of the 25.491 mW of standard-cell power::

   hold_census: 999 buffers, 7809.18 um2, 0.1540 mW of 25.4913 mW

========================  ==============  ==============  ===============  ===============
Class                     Release 1.0     Release 2.0     Endpoints, 1.0   Endpoints, 2.0
========================  ==============  ==============  ===============  ===============
SRAM inputs               754             49              392              49
Scan data (SCD)           1,056           472             \-               297
Crossings clk/hclk        0               0               0                0
Other registers (D)       183             335             \-               259
Clock-gate enables        \-              0               \-               13
Output ports              38              143             \-               65
Total                     2,031           999             \-               683
========================  ==============  ==============  ===============  ===============

A buffer that serves several classes is counted once, under the first in the order SRAM, other
registers, clock-gate enables, output ports, scan data, crossings: 21 serve registers and scan
data, one a register and a clock-gate enable, and one a port and scan data.

1 Scan data
===========

The scan-data class fell from 1,056 to 472, under the release's target of 528. The chains are now
stitched piece by piece, each piece the flip-flops of one clock gate within 100 um, so that
consecutive cells mostly share a clock leaf (run 24, section 2). Where two consecutive cells sit on
different leaves, the skew between the leaves still falls on the scan path, which has no logic to
absorb it, and those links carry the remaining buffers. Of the 472, 61 went in at the clock tree,
31 at global routing and 380 at the routed repair.

2 SRAM inputs
=============

The SRAM class fell from 754 to 49, all on ``A_DIN`` pins and none with a delay cell. Its cause was
the SRAM clock lead at the fast corner, where release 1.0's slow-corner lead of 0.78 ns shrank to
about 0.25 ns against the SRAMs' data hold of 0.37 to 0.41 ns (run 24, section 3). The lead is now
aimed at 1.1 ns and measures 1.023 ns at least at the slow corner and 0.414 ns at the fast corner
(``make clock-report``). The 49 left went in at the routed repair, where extracted wires give the
data sharper edges and the SRAM's hold time grows with them.

3 Other registers and ports
===========================

Other registers rose from 183 to 335 and output ports from 38 to 143. The register class takes 104
buffers at the clock tree, 27 at global routing and 204 at the routed repair, and the port class 0,
27 and 116, so both grow where extracted wires first time the paths.
The register skew of ``clk`` is 0.329 ns at the slow corner against release 1.0's 0.284 ns, on a
tree that feeds 930 fewer flip-flops over a die 4% shorter. The cause of the rise was not traced
further. Together the two classes take 0.122 mW.
