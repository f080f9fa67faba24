.. ============================================================================
.. 16_signoff_pass.rst
.. Run 16: make signoff from a clean checkout, SIGNOFF PASS
.. ============================================================================

========================================================
Run 16: make signoff from a clean checkout, SIGNOFF PASS
========================================================

``make signoff`` was run in a fresh clone of commit c4044fc (RTL bf4611b, the exact 4:1 outline,
the spine clock trunk), beside the specification's lock, with the build folder empty and eight
threads. It rebuilt synthesis, the layout to GDS, the hand-off views and folder, ran the project's
own checks and then the whole sign-off command with the kit's extra DRC rules. The routed DEF it
made is identical to the one of run 13 (same MD5 digest). The whole run took 86 minutes, 72 of them
in the sign-off command, most of that in the longest DRC deck.

The verdict:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 974 s
   PASS  mutants      2 of 2 items passed, 1177 s
   PASS  drc          3 of 3 items passed, 4278 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
         note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_sample=32 bench_detect_latency_cycles=73 synth_cells=36602
            die_area_um2=2.3785e+06 core_area_um2=2.2003e+06 cell_area_um2=9.011e+05
            wire_length_um=2.6004e+06 power_mw=64.647 period_ns=7.35 setup_slack_ns=0.36317
            hold_slack_ns=0.09541 ...
   SIGNOFF PASS acq_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults

The main figures of the run are these.

=====================================  ===========================================
Figure                                 Value
=====================================  ===========================================
Checks passed                          30, and 4 not applicable
Setup slack, func, slow                +0.770 ns
Setup slack, shift, slow               +0.363 ns (``scan_en`` to a scan enable pin)
Hold slack, func and shift, fast       +0.095 ns
Hold slack, slow                       +0.342 ns
Clock latency, skew (clk, slow)        2.287 ns, 0.300 ns
Port skew                              0.175 ns
Clock slew                             52 ps
DRC violations                         0, extra rules included (density not checked)
LVS                                    10 of 10 items (SRAMs as black boxes)
Static IR drop                         0.076% (0.92 mV), fed at the TopMetal1 pins
Power, workload, typical               64.65 mW (30.16 mW in the SRAMs, 8.05 mW in
                                       the clock network)
Die, core, utilization                 2,378,504 um2, 2,200,272 um2, 57.0%
Cell area                              901,100 um2
Mutants, all / control                 93.3% / 85.0%
Lines, branches                        99.33%, 98.05%
=====================================  ===========================================

The project's own checks in the same run passed: the four-state outputs after reset on the RTL and
the synthesized netlist, the scan shift through all eight chains of the routed netlist, the
floorplan, scan and idle-cell check on the routed DEF, the clock report at both corners (clk skew
0.284 ns and SRAM lead 0.778 ns at the slow corner), the share of gated flip-flops (99.8%), the
routed power (idle 5.1%, two of six 42.2%, shared logic 16.3%), and the abstract check. The
hand-off folder's manifest names commit c4044fc with a clean tree.

The five mutant survivors are among those that run 04 lists with the reason why each changes no
output. Not judged by the run: metal density, the SRAMs' insides in DRC and LVS, glitch power,
and current density in the grid.
