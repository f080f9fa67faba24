.. ============================================================================
.. 28_signoff_clean_again.rst
.. Run 28: second clean-checkout sign-off of release 2.0
.. ============================================================================

=====================================================
Run 28: second clean-checkout sign-off of release 2.0
=====================================================

Commits after the design commit 9915652 changed the project's own check scripts: the hold census,
the trace check's lag lines, and the simulator that compiles the testbench for the gap flag mutants
and the trace check. A fresh clone of aca110b, the last commit that touches a script, was
therefore signed off again from an empty build folder, this time with the recorded figures in
place::

   make -j2 signoff

The run took 45 minutes 47 seconds. It rebuilt the same layout: the final DEF has the MD5 digest
4505e14aa2af4c5f094e0f656eb36da3, as in run 26, and the routed power is again 25.492 mW at full load,
44.0% at two of six and 6.8% idle. The gap flag mutants, now compiled with the team's simulator,
were all killed, and the hand-off manifest names aca110b with a clean tree. The verdict::

   PASS  drc          3 of 3 items passed, 2404 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS acq_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check passed against the figures of run 26, and the DRC ran the kit's extra rules.
