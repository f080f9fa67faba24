.. ============================================================================
.. 36_ci_time.rst
.. Run 36: CI time with the equivalence proof on eight threads
.. ============================================================================

============================================================
Run 36: CI time with the equivalence proof on eight threads
============================================================

CI took from half an hour to over an hour at release 3.0, against its aim of 20 minutes (review
table, R34). Nearly all of it was the equivalence proof of the stitched netlist built at 6.25 ns,
which took 1,356 s at commit 3cc1c70, 2,342 s at b6326d0, and was still searching after 3,400 s
at 7b0a52e, within a budget of 7,200 s. A proof that runs out of budget has no answer, and CI
fails, so a slow machine could have blocked a landing.

The cause was the thread count. The equivalence checker searches on one thread unless its job
names more, and the project's job named none. The same inputs (the stitched netlist of commit
6e7c625 and its reference) took 31 s and 32 s on eight threads and 46 s on four, while one
thread was still searching after 2,700 s, when it was stopped. The job now names the Makefile's
``THREADS`` (8 by default), and its budget is 1,800 s (tool notes).

CI also gained the lock, design and bench checks of both release 3.1 configurations, which run
the patched RTL under the locked testbench, the frame spacing bench and the compute reset bench.

Each run below is ``.ci/run`` in a fresh clone with an empty HOME and an empty build folder, as
CI runs it, on a machine of 15 cores that was also running a clean-checkout sign-off (run 37)
for all but the first.

=====  =======  ==========  ======================  =========
Run    Commit   Total       Equivalence proof       Verdict
=====  =======  ==========  ======================  =========
36a    d744793  420 s       not timed               pass
36b    ef9b7c3  410 s       31 s                    pass
=====  =======  ==========  ======================  =========

The whole of CI now takes about 7 minutes, of which the sign-off command's lock, design, bench,
coverage and mutant checks of the 136 MHz grade take about three and a half, and the proof half
a minute. Every proof stays in CI and in ``make signoff``, and the slowest one has 58 times its
run time left in its budget.
