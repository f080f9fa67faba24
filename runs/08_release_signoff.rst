.. ============================================================================
.. 08_release_signoff.rst
.. Run 08: make signoff from a clean checkout
.. ============================================================================

==========================================
Run 08: make signoff from a clean checkout
==========================================

``make signoff`` was run in a fresh clone of commit 4a12659 (RTL bf4611b), with the build folder
empty. It rebuilt synthesis, the layout to GDS and the hand-off views, ran the project's own checks
on the routed layout, and ran the whole sign-off command in both modes at every corner. The routed
DEF it made is identical to the one of run 06 (same SHA-256 digest), so the layout rebuilds exactly.
The sign-off run took 81 minutes, 76 of them in the kit's DRC decks.

The verdict was SIGNOFF FAIL, on one check only:

.. code-block:: text

   ERROR record  0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for acq_bank: run once with --record, and commit it
   SIGNOFF FAIL acq_bank (not signed off): 28 passed; failed: record;
         not applicable: lock, frozen, rebuilt, levels, faults

The figures were then written by a recording run on the same layout and committed (918bf41), and
``record`` passes against them. A whole run with the committed file has not been repeated, so the
block is not yet signed off. ``lock`` was not applicable in the clone, which has no specification
lock beside it; it passes in the project's own checkout.

The main figures of the run are these.

=====================================  ===========================================
Figure                                 Value
=====================================  ===========================================
Checks passed                          28 of 29 that apply
Setup slack, func, slow                +0.130 ns
Setup slack, shift, slow               +0.626 ns
Hold slack, func and shift, fast       +0.109 ns
Hold slack, slow                       +0.322 ns
Clock latency, skew (clk, slow)        2.085 ns, 0.299 ns
Port skew                              0.166 ns
Clock slew                             64 ps
DRC violations                         0 (density not checked by the command)
Router violations                      0
LVS                                    10 of 10 items (SRAMs as black boxes)
Static IR drop                         0.075% (0.9 mV), fed at the TopMetal1 pins
Power, workload, typical               63.92 mW (30.16 mW of it in the SRAMs)
Cell area, utilization                 893,530 um2, 56.2%
Mutants, all / control                 93.3% / 85.0%
Lines, branches                        99.1%, 97.7%
=====================================  ===========================================

The project's own checks in the same run all passed: the four-state outputs after reset on the RTL
and the synthesized netlist, the scan shift through all eight chains of the routed netlist, the
floorplan and scan check on the routed DEF, the clock report (clk register skew 0.290 ns, SRAM lead
0.564 ns), the share of gated flip-flops (99.81%) and the routed power (idle 5.5%, two of six 42.4%).

What the run did not judge: the SRAMs' insides in DRC and LVS, metal density, glitch power, and
current density in the grid.
