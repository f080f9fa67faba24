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
CI runs it, on a machine of 15 cores that was also running sign-off runs, so that its load average
stood between 5 and 25.

=====  =======  ==========  ======================================  =========
Run    Commit   Total       Equivalence proof                       Verdict
=====  =======  ==========  ======================================  =========
36a    d744793  420 s       not timed                               pass
36b    ef9b7c3  410 s       31 s                                    pass
36c    3d676bf  1,756 s     1,353 s, one attempt of 1,800 s         pass
36d    aea89e6  623 s       226 s, first attempt of 300 s           pass
36e    aea89e6  417 s       28 s, first attempt                     pass
36f    aea89e6  384 s       29 s, first attempt                     pass
=====  =======  ==========  ======================================  =========

Run 36c passed, but its proof took 1,353 s and 9,160 s of CPU time where the others took about 68,
on the same inputs. A repeat of that job under the same load took 35 s, so the search's time is
drawn anew in each run and has a long tail, not a dependence on load. From aea89e6 on, the proof
runs in up to four attempts of 300 s, and an attempt that ends without an answer starts the next
(tool notes). Runs 36d to 36f are the three recorded runs of CI as it now stands: 623, 417 and
384 s, all under the aim of 20 minutes, with the proof decided in the first attempt each time.
The slowest case that the attempts allow is four times 300 s for the proof, about 27 minutes in
all, and a proof that no attempt decides fails CI, as before.

Every proof stays in CI and in ``make signoff``.
