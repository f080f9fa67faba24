.. ============================================================================
.. 38_release_eco2.rst
.. Run 38: release runs of both release 3.1 grades
.. ============================================================================

=================================================
Run 38: release runs of both release 3.1 grades
=================================================

On the build of run 37, with the figures that run recorded (``runs/signoff.csv`` at commit
e2c3274), each grade's configuration of release 3.1 ran the release bars, one after the other,
while run 37's sign-off of release 3.0 was still running::

   signoff run signoff/acq_bank_eco2_160.toml --release -j 6 --out build/signoff/release_eco2_160
   signoff run signoff/acq_bank_eco2.toml --release -j 6 --out build/signoff/release_eco2_136

Both passed, the 160 MHz grade in 18.8 minutes and the 136 MHz grade in 16.3 minutes::

   SIGNOFF PASS acq_bank_eco2-160: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS acq_bank_eco2: 32 passed; not applicable: rebuilt, levels

The record check compared 18 figures of each grade with the recorded ones and passed. A release
leaves out the extra benches, so its mutant and coverage figures are those of the locked testbench
alone: 93.3% of all mutants and 80.0% of the control mutants caught (targets 85% and 70%), and
98.62% of lines and 97.27% of branches. Its survivors are 8 and 95, the two busy-term mutants of a
slice's root gate (26 and 106), which only the frame spacing bench kills, and 108 and 110, which
only the compute reset bench kills. The frozen check passed
again, with 0 cells added, removed, resized or moved and 4 nets rerouted. A release of over 10,000
cells runs the DRC deck without the kit's extra rules, which run 37 ran on the same GDS with no
violation.
