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

A second attempt, on a fresh clone of 4932d34 with an empty build folder, ran the same command
from 00:58 to 03:45 (167 minutes), with CI beside it for its first 7 minutes. The make ended
with exit 0. The five routed DEFs have the digests of their releases::

   29b36f5207b36e9b9aac06a9c57e6ebd  build/acq_bank/final.def
   b38708fc739d831da6174138f6386e48  build/acq_bank_eco2/final.def
   16f04ce07d455f16fa3d5f5c5de5209b  build/acq_bank_eco3/final.def
   4e33075fcd3700df1dc382e077ddab0a  build/acq_bank_h7/final.def
   10063fc1b2561d2719bdb7663d84adc7  build/acq_bank_h7_eco1/final.def

All eight configurations passed::

   SIGNOFF PASS acq_bank_h7: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS acq_bank_h7_eco1: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS acq_bank_eco2: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS acq_bank_eco2-160: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS acq_bank: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS acq_bank-160: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS acq_bank_eco3-160: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS acq_bank_eco3: 31 passed; not applicable: rebuilt, levels, record

The recording run left ``runs/signoff.csv`` and every other file of the clone as they were, and
the derivative's checks and hand-off folder passed after the sign-offs, as in run 51.
