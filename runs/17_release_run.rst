.. ============================================================================
.. 17_release_run.rst
.. Run 17: the release run of commit c4044fc
.. ============================================================================

=========================================
Run 17: the release run of commit c4044fc
=========================================

``signoff run signoff/acq_bank.toml --release`` was run in the clean checkout of commit c4044fc,
on the build that ``make signoff`` of run 16 had made there, with its own output folder. It was
started while run 16 was still running its mutants, RTL comparison and DRC decks, after its other
checks had passed. The release bars allow nothing open. The run took 20 minutes, because for a release of over 10,000
cells the kit's extra DRC rules are left out (run 16 ran them). Its verdict:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1076 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS acq_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of run 16 (same build): setup +0.770 ns in func and +0.363 ns in shift at
the slow corner, hold +0.095 ns at the fast corner and +0.342 ns at the slow, port skew 0.175 ns,
clock slew 52 ps, IR drop 0.076%, 64.65 mW on the sign-off workload (30.16 mW of it in the SRAMs,
8.05 mW in the clock network), mutants 93.3% and 85.0%, lines 99.33% and branches 98.05%. The
worst shift setup path runs from ``scan_en`` to a scan enable pin of the AHB-Lite slave's code
registers, and the worst hold path into a slice's scan data pin at the fast corner.

Not judged by the run: metal density, the SRAMs' insides in DRC and LVS, and glitch power.
