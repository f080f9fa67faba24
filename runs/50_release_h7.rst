.. ============================================================================
.. 50_release_h7.rst
.. Run 50: release run of acq_bank_h7
.. ============================================================================

====================================
Run 50: release run of acq_bank_h7
====================================

On the build of run 49, a clean checkout of commit 6b0ba48, after its sign-off had recorded the
derivative's figures in ``runs/signoff.csv``, the derivative's configuration ran the release
bars::

   signoff run signoff/acq_bank_h7.toml --release -j 4 --out build/signoff/acq_bank_h7_release

It passed in 41.0 minutes, beside the sign-off runs of releases 3.0 and 3.1 in the same build::

   PASS  drc          3 of 3 items passed, 1855 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 2372 s
   PASS  faults       3 of 3 items passed, 78 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS acq_bank_h7: 31 passed; not applicable: frozen, rebuilt, levels

The record check compared 18 figures with those that run 49 recorded and passed. Setup slack is
+0.598 ns, hold slack +0.036 ns, standard-cell power at the sign-off workload 27.67 mW (goal
29.5) and the routed DEF that of run 49 (4e33075f).

A release leaves out the extra benches, so its mutant and coverage figures are those of the
locked testbench alone::

   all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   control  85 % (at least 70), 17 of 20 caught (2 others proved equivalent, 1 set aside)
   lines    98.619 % (at least 90), 714 of 724 covered
   branches 97.27 % (at least 90), 285 of 293 covered

Its survivors are 8, 28, 95, 107 and 109. With the extra benches (run 49) 8, 107 and 109 are
caught, 8 by the frame spacing bench's clock gate run (run 48). Survivor 95 is the one that no
two-state run shows (run 48), and survivor 28 the one that no input shows (run 49, section 3).

A first release run, on the build of the first attempt of run 49 in an earlier session, passed
with 31 checks, and its survivors were 8, 31, 95, 107 and 109. That build was lost with the
machine, and its figures are not those of this release.

Not run here: the kit's extra DRC rules, which run 49 ran on the same GDS with no violation, and
the density deck, whose figures ``make h7-integration-tables`` gives (integration notes, section
9; the block has no fill, so it fails on the global minima only, as release 3.1 did in run 39).
