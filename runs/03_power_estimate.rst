.. ============================================================================
.. 03_power_estimate.rst
.. Run 03: first power estimate on the synthesized netlist
.. ============================================================================

===========================================
Run 03: power from the testbench's activity
===========================================

The netlist of run 01 was simulated with the main testbench for the runs ``workload`` (all six
hypotheses), ``partial`` (two of six) and ``idle`` (no valid input), and the activity of a steady
window in each was read into the timer at typ_1p20V_25C (``make power``). The figures are estimates:
the netlist has no clock tree and no wires, so the clock network and wire loads are missing, which
weighs most on the idle figure. SRAM power is kept apart from standard-cell power.

========  ==========  ==========  ========  =======  ======
Run       Window      Cells       SRAMs     Of full  Target
========  ==========  ==========  ========  =======  ======
workload  463.8 us    28.728 mW   30.231    100%
partial   299.2 us    10.933 mW   10.052    38.1%    45%
idle      31.2 us     0.317 mW    0.000     1.1%     15%
========  ==========  ==========  ========  =======  ======

Both targets hold on this estimate. The shared logic (everything but the slices) takes 3.468 mW at
full load, 12.1% of it, against the allowance of 17.5% in plan review finding R8. The code store is
the largest shared part (1.55 mW), then the CFAR (0.74 mW) and the frame sequencer (0.54 mW). A
disabled slice draws about 0.02 mW, against 4.2 mW enabled.

Each of the three simulations ended with one testbench error, the same in all three and also seen on
the RTL: a read of STATUS returned the counters-valid bit set where the testbench expected it clear.
Every descriptor and flag matched the model (91 of 91 descriptors in the workload), so the activity
is taken as representative. The disagreement is open in the testbench record.
