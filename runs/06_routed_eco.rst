.. ============================================================================
.. 06_routed_eco.rst
.. Run 06: port buffers and the routed timing ECO
.. ============================================================================

==============================================
Run 06: port buffers and the routed timing ECO
==============================================

The flow was rerun from scan stitching with 72 input and 109 output port buffers, and with the
timing ECO stage on the routed database. With the port buffers the placement moved, and the CFAR
path of run 05 met before the ECO (+0.15 ns setup, +0.07 ns hold). The ECO needed no setup repair.
Hold repair lifted 51 endpoints that were under the 0.10 ns margin (the worst at 0.074 ns, into
``g_slice[2]``'s SRAM data pin 58) with 1,033 hold buffers and 251 resized cells, 0.6% more area.
The incremental routing then left 291 violations, which detailed routing cleared to 0, and
check_antennas again found none.

========================================  ===========  ===========
Figure                                    Run 05       Run 06
========================================  ===========  ===========
clk setup, slow (flow)                    -0.056 ns    +0.141 ns
clk hold, slow (flow)                     +0.230 ns    +0.337 ns
clk hold, fast (flow)                     +0.073 ns    +0.123 ns
hclk setup, slow (flow)                   +2.368 ns    +2.296 ns
Setup, sign-off                           -0.0755 ns   +0.130 ns
Hold, sign-off                            +0.050 ns    +0.109 ns
Router violations                         0            0
Cell area                                              893,530 um2
Wire length                               2,567,811    2,598,400 um
========================================  ===========  ===========

Sign-off's slack, electrical, clocks, placement, macros, grid, routing and antenna checks passed on
this layout: 19 of 19 electrical items, 16 of 16 clock items (skew 0.24 ns, clock slew 52 ps). The
floorplan and scan check on the routed DEF passed once the check read routed wires from the DEF and
traced chains through the 412 hold delay cells.
