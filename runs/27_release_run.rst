.. ============================================================================
.. 27_release_run.rst
.. Run 27: release run of release 2.0
.. ============================================================================

===================================
Run 27: release run of release 2.0
===================================

The build of run 26 was signed off again with the release bars, after the clone was brought to
commit 15e24bf, which holds the figures that run 26 recorded. Between 9915652 and 15e24bf only the
hold census script, the trace check, documents, records, pictures and tables changed, none of which
the sign-off reads for its verdict but ``runs/signoff.csv``::

   signoff run signoff/acq_bank.toml --release -j 8 --out build/signoff/acq_bank.release

The run took 11 minutes 32 seconds and passed::

   PASS  drc          3 of 3 items passed, 505 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS acq_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the main figures with ``runs/signoff.csv`` and found them within 2%, as
they must be on the same build. The release bars leave out the kit's extra DRC rules for a block of
this size. Run 26 ran them on the same GDS with no violation. Every other check and figure equals
run 26's.
