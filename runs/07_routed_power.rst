.. ============================================================================
.. 07_routed_power.rst
.. Run 07: power on the routed layout
.. ============================================================================

==================================
Run 07: power on the routed layout
==================================

The routed layout of run 06 (RTL bf4611b, flow ec4d9f3) was measured with ``make power-routed``:
the netlist with its clock trees, hold buffers and port buffers written from the final DEF,
typical-corner parasitics extracted from the same DEF with the kit's rules, and the activity of the
``workload``, ``partial`` and ``idle`` runs of the testbench (all three BENCH PASS on this netlist).
Power is standard-cell power at typ_1p20V_25C; SRAM power is kept apart.

========  ==========  ==========  ========  =======  ======  ===================
Run       Window      Cells       SRAMs     Of full  Target  Run 03 (no tree)
========  ==========  ==========  ========  =======  ======  ===================
workload  463.8 us    35.039 mW   30.228    100%             28.728 mW
partial   299.2 us    14.857 mW   10.049    42.4%    45%     38.1%
idle      31.2 us     1.915 mW    0.000     5.5%     15%     1.1%
========  ==========  ==========  ========  =======  ======  ===================

Both targets hold. Nearly all of the change from run 03 is the clock network and the wires: a rerun
of the netlist estimate with the current testbench gave 28.925 mW, 38.6% and 1.1%. The 2,881 clock
tree cells take 6.797 mW at full load, 3.459 mW at partial load and 1.553 mW idle. Of these, the
shared trunk above the slices' root gates takes 0.989 mW in every run, and it is the main part of
the idle figure. A disabled slice now draws 0.08 to 0.17 mW, because the branch above its root gate
keeps toggling.

The shared logic takes 6.197 mW, 17.7% of full load, against the plan's allowance of 17.5% (plan
review finding R8). The largest shared parts are the code store (2.30 mW, mostly the long code bus),
the CFAR (1.22 mW), the clock trunk (0.99 mW) and the frame sequencer (0.54 mW). The allowance is a
plan budget; the requirement's targets are the two ratios above, and partial load keeps 2.6 points
of margin.

The measurement was seen to fail once: with the workload's activity given as the idle run, it
printed ``idle 463.8 35.039 30.228 100.0% 15.0% FAIL`` and exited 1.
