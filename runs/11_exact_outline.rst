.. ============================================================================
.. 11_exact_outline.rst
.. Run 11: the exact 4:1 outline, routed
.. ============================================================================

=====================================
Run 11: the exact 4:1 outline, routed
=====================================

The outline of runs 05 to 09 had a 4:1 core in a die of 3,019.20 x 790.02 um, which is 3.82:1. A
chip slot cut at 4:1 for that area is about 3,089 x 772 um, so the block would have overhung it by
18 um in height. The die is now exactly 4:1 on the row and site grid, 3,084.48 x 771.12 um, around
a core of 192 rows by 6,316 sites (3,031.68 x 725.76 um) that the frozen instance area of
1,144,085 um2 fills to 52.00% (specification, section 9). The floorplan check holds the die's
aspect ratio and that utilization, and fails on a 3.82:1 die::

    FAIL  aspect               die 3019.20 x 790.02 um, 3.822:1
    FAIL  frozen_utilization   51.58 % of the core, target 52 %

Two more changes went into this run. Cells that drive nothing are removed where they are left
(16 after scan stitching: the eight synthesized ``scan_out`` buffers, seven trial buffers of
placement and one inverter whose only loads were scan data pins), and the floorplan check now fails
on any such cell. It found nine in the layout of run 08. The scan port budgets of the sign-off
configuration now equal those of the constraints in each mode (10 ns in shift, 1 ns in func).

The flow ran from the floorplan at commit 81beebf with the RTL and synthesis of the freeze, at
eight threads, in 1 minute 22 seconds to placement and 4 minutes 40 seconds from there to the
routed ECO. The sign-off figures come from ``signoff run --only
bench,size,placement,routing,power,slack,goals,record --record`` on the same layout, which renewed
``runs/signoff.csv``.

=====================================  ==============  ==============
Figure                                 Run 08          Run 11
=====================================  ==============  ==============
Die                                    3,019.20 x      3,084.48 x
                                       790.02 um       771.12 um
Die aspect ratio                       3.82:1          4.000:1
clk setup at placement, ideal clocks   \-              +0.429 ns
Hold buffers, tree / route / ECO       \-              615 / 220 /
                                                       1,060
Global routing overflow                1 edge          2 edges
Router violations, antennas            0, 0            0, 0
Setup, sign-off                        +0.130 ns       +0.528 ns
Hold, sign-off                         +0.109 ns       +0.115 ns
Cell area                              893,530 um2     902,181 um2
Wire length                            2,598,400 um    2,597,160 um
Power, sign-off workload               63.92 mW        64.79 mW
clk insertion, skew (clock report)     \-              1.985 to 2.186,
                                                       0.201 ns
SRAM clock lead, least                 0.49 ns         0.515 ns
=====================================  ==============  ==============

The sign-off command's size, placement, bench, slack, power, routing and goals checks passed, the
die area goal among them (2,378,500 against 2,386,000 um2). The routed standard-cell power from the
testbench (``make power-routed``) is 35.99 mW at full load, 42.3% at two of six and 5.4% idle. The
shared logic takes 17.6% of full load against the plan's allowance of 17.5%, which stays listed.

Not run here: the DRC and LVS decks and the other sign-off checks, which a whole run from a clean
checkout covers.
