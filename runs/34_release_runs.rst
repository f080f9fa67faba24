.. ============================================================================
.. 34_release_runs.rst
.. Run 34: release runs of both grades
.. ============================================================================

====================================
Run 34: release runs of both grades
====================================

On the build of run 33, with the figures that run recorded (``runs/signoff.csv`` at commit
4ad8932), each grade's configuration ran the release bars, side by side::

   signoff run signoff/acq_bank.toml --release -j 6 --out build/signoff/release_136
   signoff run signoff/acq_bank_160.toml --release -j 6 --out build/signoff/release_160

Both passed, each in about 13.5 minutes::

   SIGNOFF PASS acq_bank: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS acq_bank-160: 31 passed; not applicable: frozen, rebuilt, levels

The record check compared 18 figures of each grade with the recorded ones and passed. A release
leaves out the extra bench, so its mutant and coverage figures are those of the locked testbench
alone: 93.3% of all mutants and 80.0% of the control mutants caught (targets 85% and 70%), and
99.31% of lines and 97.95% of branches. Its survivors are run 33's four and the two busy-term
mutants of a slice's root gate (26 and 106), which only the frame spacing bench kills. A release of
over 10,000 cells runs the DRC deck without the kit's extra rules, which run 33 ran on the same
GDS with no violation.
