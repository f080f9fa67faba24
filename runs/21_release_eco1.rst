.. ============================================================================
.. 21_release_eco1.rst
.. Run 21: the release run of the ECO, release 1.1
.. ============================================================================

===============================================
Run 21: the release run of the ECO, release 1.1
===============================================

``signoff run signoff/acq_bank_eco1.toml --release`` was run in the clean checkout of commit
a94803c, on the build that ``make signoff`` of run 20 had made there, with its own output folder,
after run 20 had ended. The release bars allow nothing open. The run took 13 minutes, since for a
release of over 10,000 cells the kit's extra DRC rules are left out (run 20 ran them). Its verdict:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 238 s
         note: placement: frozen.except allows 5 changes
         note: clock_tree: frozen.except allows 4 changes
   PASS  mutants      2 of 2 items passed, 784 s
   PASS  drc          3 of 3 items passed, 645 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS acq_bank_eco1: 31 passed; not applicable: rebuilt, levels, faults

The figures equal those of run 20's ECO sign-off (same build): setup +0.362 ns at the slow corner
(shift), hold +0.095 ns at the fast corner, clock slew 94 ps, IR drop 0.076%, 64.65 mW on the
sign-off workload, 24 cells added, 5 removed and none moved, mutants 93.3% and 85.0%, lines 99.33%
and branches 98.05%. The six goals are the specification's three (throughput, latency and die
area) and the ECO's three on added, moved and removed cells. The record check compares
the figures with those that the ECO's development build wrote to ``runs/signoff.csv``.

Not judged by the run: metal density, the SRAMs' insides in DRC and LVS, and glitch power.
