.. ============================================================================
.. 54_signoff_clean_eight.rst
.. Run 54: clean-checkout make signoff of all eight configurations
.. ============================================================================

==================================================================
Run 54: clean-checkout make signoff of all eight configurations
==================================================================

With releases 3.2 and 4.1 in, ``make signoff`` builds and signs off eight configurations. A fresh
clone of b4fe853 with an empty build folder ran::

   make -j2 signoff SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record

It stopped after 15 minutes in ``frames-bench-gates-fails``, before any sign-off. That target runs
the frame spacing bench in a sub-make whose RTL points at a faulty copy. The copy rules of
releases 3.2 and 4.1 then made the copy's files depend on release 4.1's source copy, which is made
from the derivative's sources, and these did not exist yet in a clean build::

   cp: cannot stat 'build/acq_bank_h7/src/rtl': No such file or directory
   make[1]: *** [Makefile:1623: build/acq_bank_h7_eco1/src/design.json] Error 1

The development build of run 53 had the derivative's sources already, so it did not meet this, and
neither does CI, which runs no faulty copy. Commit 4932d34 applies the two copy rules only to the
files inside their copies. On a fresh clone of it, ``make frames-bench-gates-fails`` alone then
passed, with both faulty copies failing the clock gate run as they must.

A second attempt, on a fresh clone of 4932d34 with an empty build folder, started at 00:58 with
the same command. By 03:20 it had built all five layouts and signed off six configurations::

   SIGNOFF PASS acq_bank_h7: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS acq_bank_h7_eco1: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS acq_bank_eco2: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS acq_bank_eco2-160: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS acq_bank: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS acq_bank-160: 30 passed; not applicable: frozen, rebuilt, levels, record

The sign-offs of release 3.2 at both grades were running then, and the derivative's checks and
hand-off had not started. The attempt was left before its end, so this
run has no verdict, and a whole clean ``make signoff`` of the eight configurations is still to be
run.
