.. ============================================================================
.. 53_signoff_eco3_h7_eco1.rst
.. Run 53: sign-off of releases 3.2 and 4.1
.. ============================================================================

==========================================
Run 53: sign-off of releases 3.2 and 4.1
==========================================

The development build of run 52 signed off the three new configurations with the figures
recorded, release 3.2 at both grades and release 4.1, at commit 1bd0d7a::

   make -j2 signoff-eco3-136 signoff-eco3-160 signoff-h7-eco1 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record

Each target first builds the ECO's layout, views, checks, hand-off folder, mask comparison and
picture, and runs the compute reset bench and the fabric reset runs with their failing copies. The
run went beside run 51, from 22:37 to 23:55.

1 Verdicts
==========

::

   SIGNOFF PASS acq_bank_eco3: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS acq_bank_eco3-160: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF FAIL acq_bank_h7_eco1 (not signed off): 30 passed; failed: faults; not applicable:
   rebuilt, levels, record
        fail tap_test_enable: the command exited with 0 and did not print 'gated edges without
        their enable while scan_en was low'

The derivative's fault ``tap_test_enable`` patched the ECO's source copy, but its command ran the
frame spacing bench of release 4.0's copy, which the patch had not touched, so the bench passed.
Commit c382c6b adds ``make h7-eco1-frames-bench``, which runs that bench on the ECO's copy, and
both frame spacing faults of the configuration now use it. By hand, the patched copy failed the
new target with the fault's message::

   MISMATCH clock gates: 5 gated edges without their enable while scan_en was low, the first at
   acq_bank_frames_tb.dut.g_slice[1].u_slice.u_tap_gate.u_cell.u_gate_probe at 1620.7 ns

The derivative's sign-off then ran again at c382c6b::

   make signoff-h7-eco1 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record

It took 37 minutes, and every fault now failed its command with its message::

   SIGNOFF PASS acq_bank_h7_eco1: 31 passed; not applicable: rebuilt, levels, record

The split of the derivative's configuration into ``signoff/acq_bank_h7.common.toml`` and its own
file was checked by a whole run of release 4.0's configuration on the same build at c382c6b,
without recording, whose record check compared its figures with ``runs/signoff.csv``::

   signoff run signoff/acq_bank_h7.toml -j 4 --out build/signoff/acq_bank_h7_split
   SIGNOFF PASS acq_bank_h7: 31 passed; not applicable: frozen, rebuilt, levels

2 Figures
=========

Setup is at the slow corner, and power is the sign-off's standard-cell power at its workload.

========================  ===============  ===============  ===============  ===============  ===============
Figure                    3.1, 160 MHz     3.2, 160 MHz     3.1, 136 MHz     3.2, 136 MHz     4.1, 136 MHz
========================  ===============  ===============  ===============  ===============  ===============
Setup, func / shift (ns)  +0.084 / +0.576  +0.084 / +0.575  +1.184 / +0.576  +1.184 / +0.575  +0.598 / +0.603
Hold, fast / slow (ns)    +0.049 / +0.169  +0.049 / +0.169  +0.049 / +0.169  +0.049 / +0.169  +0.036 / +0.124
clk skew, sign-off (ns)   0.288            0.288            0.288            0.288            0.296
Static IR drop            0.109%           0.109%           0.092%           0.092%           0.073%
Cell power (mW)           28.45            28.45            24.25            24.25            27.67
Nets rerouted             4                5                4                5                5
Mutants, all / control    96.7 / 95.0%     96.7 / 95.0%     96.7 / 95.0%     96.7 / 95.0%     100 / 95.0%
Lines, branches (%)       99.31 / 97.61    99.72 / 98.98    99.31 / 97.61    99.72 / 98.98    99.72 / 98.98
========================  ===============  ===============  ===============  ===============  ===============

Release 3.1's figures are run 51's, and release 4.0's, for comparison, are +0.598 / +0.604 ns of
setup, +0.036 / +0.124 ns of hold, 0.296 ns of skew, 0.073% and 27.67 mW (run 51). The ECOs move
setup and hold by less than a picosecond, and power by less than 10 uW. The survivors of release
3.2's draw are 8 and 95, as in release 3.1. Release 4.1's check set the derivative's mutant 28
aside, as in run 51, and kept 95 alone. The fabric reset runs raise line and branch coverage,
since they reach the hold after a reset with a snapshot pending and the dropped requests. The
recorded rows of the three configurations are new in ``runs/signoff.csv``.

The project's own checks on the layouts, in the same build:

* Clock report, ``clock_report: all passed`` at both corners and both grades of release 3.2 and at
  136 MHz for release 4.1, with the insertion, skew and SRAM lead of releases 3.1 and 4.0 (3.2:
  2.101 to 2.395 ns, skew 0.293 ns and lead 1.021 ns at the slow corner; 4.1: 1.996 to 2.294 ns,
  0.299 ns and 1.071 ns).
* Routed power, typical corner: release 3.2 gives 28.958 mW full load, 12.760 mW (44.1%) for two of
  six and 1.992 mW (6.9%) idle at 160 MHz, and 24.647, 10.879 and 1.752 mW at 136 MHz; release 4.1
  gives 28.088, 11.149 (39.7%) and 1.915 mW (6.8%).
* Masks against the release before, by XOR of the merged shapes: Via1, Metal2, Via2, Metal3, Via3,
  Metal4, Via4 and Metal5 changed in both ECOs, with shapes only removed on Via3 to Metal5; Metal1
  and every layer below it, TopVia1 and TopMetal1 unchanged.
* ``make fabric-resets-bench`` and ``h7-fabric-resets-bench`` passed, and their failing copies
  failed, as in run 52.

3 CI
====

``.ci/run`` on a fresh clone of ee9ab19, with an empty home folder and no other run beside it,
ended with exit 0 in 466 s. It runs the lock, design and bench checks of the three new
configurations too, and the equivalence proof of the stitched netlist took 31 s at its first
attempt.

4 What was not run
==================

This is the development build, not a clean checkout. No release run (``--release``) was made.
