.. ============================================================================
.. 44_signoff_clean_h7.rst
.. Run 44: sign-off of releases 3.0, 3.1 and acq_bank_h7 from clean checkouts
.. ============================================================================

===========================================================================
Run 44: sign-off of releases 3.0, 3.1 and acq_bank_h7 from clean checkouts
===========================================================================

Two fresh clones, each with an empty build folder, signed off every configuration after the
derivative's scripts and sources came in. The first, of commit d600b0e, ran release 3.0 and 3.1::

   make -j2 signoff-136 signoff-160 signoff-eco2-136 signoff-eco2-160 SIGNOFF_JOBS=4

The second, of commit 07dccd9, ran the derivative, as ``make signoff`` does after the other four::

   make signoff-h7 SIGNOFF_JOBS=6
   make -k h7-checks THREADS=4

Between the two commits only documents, the run records, the placed-path report and the
Makefile's ``signoff`` target changed. The testbench's overflow run gained its four-candidate lags
at seven hypotheses later, in 2872133, which changes no line at six (``make bench-lines``), and
its bench, coverage and mutant checks on ``acq_bank_h7`` gave the same figures after it.

1 Releases 3.0 and 3.1
======================

The layout scripts, now shared with the derivative, rebuilt both routed DEFs with their release
MD5s::

   29b36f5207b36e9b9aac06a9c57e6ebd  build/acq_bank/final.def        (release 3.0)
   b38708fc739d831da6174138f6386e48  build/acq_bank_eco2/final.def   (release 3.1)

All four configurations signed off in 112 minutes, two at a time beside the derivative's run, with
their figures within the record's bounds of ``runs/signoff.csv`` (18 of 18 each)::

   SIGNOFF PASS acq_bank_eco2-160: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS acq_bank_eco2: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS acq_bank: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS acq_bank-160: 31 passed; not applicable: frozen, rebuilt, levels

Release 3.1's own checks include the handshake edge probe (``resets-bench-edges-fails``), and
release 3.0's no longer run the density script, which run 39 replaced.

2 acq_bank_h7
=============

The derivative's routed DEF came out with MD5 b5d119b111ef41840af5df0fb3dc4c49, the same as the
development build of run 42. Its sign-off passed, now with the die-area goal of the freeze and
the record of run 42::

   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 32 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS acq_bank_h7: 31 passed; not applicable: frozen, rebuilt, levels

The derivative's own checks gave the figures of run 42: scan shift through 8 chains, four-state
outputs on the RTL and netlist, the floorplan and scan check, the pin check, the abstract, gate
share 99.80% and 99.81%, power at 136 MHz of 27.960 mW full load, 39.3% for two of seven and
6.5% idle, and 73 hold buffers. The clock report failed as listed in ``signoff/pending``::

   FAIL  clk_insertion          2.530 ns, limit 2.50

A first attempt ran ``make h7-checks`` without ``-k``, which stopped at that failure before the
four-state, scan, power and hold-census checks. ``make signoff`` now runs them with ``-k`` (commit
c736029 and later), and the figures above come from that second run on the same build.

3 CI
====

Two runs of ``.ci/run`` on clean clones with an empty HOME, with the derivative's lock, design,
bench and early checks in ``make ci``, passed in 478 s (commit 55b8634) and 691 s (commit
ef4a257), both beside other runs on the machine. The derivative's part took about 45 s. In the
second, the equivalence proof took 245 s in its first attempt, against 33 s in the first run.
Both stay within the aim of 20 minutes.
