.. ============================================================================
.. 51_signoff_clean_exit.rst
.. Run 51: clean-checkout make signoff of releases 3.0, 3.1 and 4.0
.. ============================================================================

====================================================================
Run 51: clean-checkout make signoff of releases 3.0, 3.1 and 4.0
====================================================================

Run 49 signed off all five configurations from a clean checkout but ended with exit 2 on its last
step, where the derivative's checks and hand-off folder ran side by side (review table, F14).
Commit 13f5095 runs them one after the other. This run repeats the whole ``make signoff`` on a
fresh clone of 0c0f653, which holds 13f5095 and differs from it only in documents and run
records, with an empty build folder::

   make -j2 signoff SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record

It started at 22:08 and ended at 23:54 (105 minutes), with the development build of runs 52 and
53 beside it from 22:18 on. The make ended with exit 0.

1 Layouts and sign-off
======================

The three routed DEFs came out with the MD5 digests of their releases::

   29b36f5207b36e9b9aac06a9c57e6ebd  build/acq_bank/final.def        (release 3.0)
   b38708fc739d831da6174138f6386e48  build/acq_bank_eco2/final.def   (release 3.1)
   4e33075fcd3700df1dc382e077ddab0a  build/acq_bank_h7/final.def     (release 4.0)

All five configurations passed::

   SIGNOFF PASS acq_bank_h7: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS acq_bank_eco2: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS acq_bank_eco2-160: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS acq_bank: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS acq_bank-160: 30 passed; not applicable: frozen, rebuilt, levels, record

The recording run left ``runs/signoff.csv`` as it was: every recorded figure of the five
configurations came out as in run 49. The figures of run 49, section 2, hold, with one difference.
The derivative's mutant check set mutant 28 aside by rule this time and drew another that the
benches catch, so it gave 100% and 95.0% (survivor 95 alone), against 96.7% in run 49. The
verdict on that mutant follows the machine's load, as run 49, section 3, found.

2 The derivative's checks and hand-off
======================================

The last step ran ``make -k h7-checks`` and then ``make h7-handoff``, and both passed:

* ``pin_table: PASS 184 signal pins as in flow/pins_acq_bank_h7.txt``, ``check_abstract: all
  passed`` and ``check_floorplan: all passed``.
* Clock report at 7.35 ns, ``clock_report: all passed`` at both corners: ``clk`` insertion 1.996
  to 2.294 ns, skew 0.299 ns and SRAM lead 1.071 ns at the slow corner, 0.860 to 1.027 ns,
  0.168 ns and 0.417 ns at the fast one.
* ``xcheck: PASS`` on the RTL and the synthesized netlist, ``scan: PASS, 8 chains, 1220 shift
  cycles of 40 ns``, and ``gate_share: PASS``.
* Routed power at 136 MHz: 28.088 mW full load, 11.149 mW (39.7%) for two of seven, 1.915 mW
  (6.8%) idle, and the shared logic 5.637 mW (20.1%).
* ``hold_census: 46 buffers, 469.93 um2, 0.0156 mW of 28.0877 mW``.

The hand-off folder's manifest names the commit with a clean tree::

   Commit  0c0f65322ee2faea22116ced95022ce5a6f7d0d8
   Tree    clean

3 What was not run
==================

No release run (``--release``) was made on this build. Run 50 made one on run 49's build, whose
inputs are the same.
