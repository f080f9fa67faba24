.. ============================================================================
.. 37_signoff_eco2.rst
.. Run 37: sign-off of releases 3.0 and 3.1 from a clean checkout
.. ============================================================================

=================================================================
Run 37: sign-off of releases 3.0 and 3.1 from a clean checkout
=================================================================

A fresh clone of commit e77a057, with an empty build folder, ran::

   make -j2 signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record

It built release 3.0's layout at 6.25 ns with its views, hand-off folder and checks, applied the
held-copy patch to a copy of the RTL, ran the ECO stage on the routed DEF, built the ECO's views,
hand-off folder and checks, and then signed off the four configurations two at a time, each
writing its figures to ``runs/signoff.csv``. All four gave SIGNOFF PASS, with the kit's extra DRC
rules::

   SIGNOFF PASS acq_bank_eco2: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS acq_bank_eco2-160: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS acq_bank: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS acq_bank-160: 30 passed; not applicable: frozen, rebuilt, levels, record

The record check is not applicable in a recording run, which writes the figures instead of
comparing them (16 figures for each configuration); release 3.0's rows came out unchanged. The
whole run took 104.5 minutes, the 3.1 pair of sign-off runs first and the 3.0 pair after it.
The hand-off manifests name e77a057 with the tree dirty by one file, the ECO's routed picture,
which the build writes into ``doc/images/`` and a later commit adds.

Three earlier attempts stopped:

* At ef9b7c3, after 12 minutes: the ECO's checks asked for the scan chains, and the release's rule
  that makes them from the stitched layout also applied to the ECO's folder, which has no stitched
  layout. 610a097 keeps that rule in the release's folder.
* At 610a097, after 48 minutes: the coverage and mutant checks of both 3.1 configurations stopped
  with an error, because the sign-off builds the extra benches with Verilator 5.046, which refused
  an integer assigned to the compute reset bench's enum (``%Error-ENUMVALUE``), where the project's
  simulator had accepted it and the bench check had passed. 55173e3 mends that.
* At 55173e3, stopped by hand: a coverage run of the development build then showed that the same
  Verilator rounds ``$realtime`` to whole nanoseconds inside a cast, so the bench's placements
  missed their edges by up to 0.8 ns and every run failed. e77a057 mends that, and the bench
  passed there under both simulators before this run began.

1 The layouts
=============

Release 3.0's routed DEF has MD5 29b36f5207b36e9b9aac06a9c57e6ebd, the digest of runs 31 to 33,
so ``make`` still rebuilds release 3.0 exactly. The ECO's routed DEF has MD5
b38708fc739d831da6174138f6386e48, the same as that of the development build of run 35. The
project's checks on the ECO's layout:

* The ECO stage printed the same six lines as in run 35.
* Floorplan, scan and idle-cell check on the routed layout: all passed, with 152 spare cells in 8
  groups, none in use, and no cell that drives nothing.
* ``make check-pins``: 184 signal pins as in ``flow/pins.txt``.
* Scan shift through every chain: ``scan: PASS, 8 chains, 1176 shift cycles of 40 ns``.
* Four-state check on the patched RTL and its netlist: no unknown output after reset.
* Gate share of the routed netlist: at least 90% on every netlist, as in release 3.0.
* Clock report at both periods: clk register skew 0.293 ns at the slow corner and 0.148 ns at the
  fast one, hclk 0.074 and 0.044 ns, SRAM lead 1.021 and 0.401 ns, all as in release 3.0.
* Routed power at both grades: as in release 3.0 to the microwatt (section 2).
* Abstract check: all passed. Metal density: 7 layers need fill, none over a maximum, as before.
* Hold census: 52 buffers, 560.65 um2, as in release 3.0.
* ``make eco2-masks``: ``mask_diff: 6 of 33 layers changed: Metal2.drawing Via1.drawing
  Via2.drawing Metal3.drawing Via3.drawing Metal4.drawing``.
* Compute reset bench at 6.25 ns: passes on the patched RTL (872 snapshot and 1,409 apply
  placements) and on the ECO's routed netlist (41 s and 79 s), and fails on release 3.0's RTL
  (``make resets-bench-fails``). Held-copy mutants: ``run_mutants: PASS, every mutant killed``.
* Frame spacing bench and gap flag mutants on release 3.0: pass, as in run 33.

2 Figures by grade and release
==============================

The table gives the sign-off command's figures for release 3.1 beside release 3.0's, which this run
gave again as run 33 did. Setup and hold are at the slow corner but for fast hold; power figures
marked routed are the project's own (``make power-routed``) at the typical corner.

=======================================  ==================  ==================  ==================  ==================
Figure                                   3.0, 160 MHz        3.1, 160 MHz        3.0, 136 MHz        3.1, 136 MHz
=======================================  ==================  ==================  ==================  ==================
Setup, func                              +0.226 ns           +0.084 ns           +1.326 ns           +1.184 ns
Setup, shift                             +0.575 ns           +0.576 ns           +0.575 ns           +0.576 ns
Hold, fast / slow                        +0.049 / +0.169     +0.049 / +0.169     +0.049 / +0.169     +0.049 / +0.169
clk skew, sign-off / own, slow           0.288 / 0.293       0.288 / 0.293       same layout         same layout
Static IR drop                           0.109%              0.109%              0.092%              0.092%
Cell power at the sign-off workload      28.45 mW            28.45 mW            24.25 mW            24.25 mW
Routed power, full load                  28.958 mW           28.958 mW           24.647 mW           24.647 mW
Routed power, two of six                 12.759 mW, 44.1%    12.759 mW, 44.1%    10.878 mW, 44.1%    10.878 mW, 44.1%
Routed power, idle                       1.992 mW, 6.9%      1.992 mW, 6.9%      1.752 mW, 7.1%      1.752 mW, 7.1%
Cells added, removed, resized, moved     \-                  0, 0, 0, 0          \-                  0, 0, 0, 0
Nets rerouted                            \-                  4                   \-                  4
DRC, LVS, antennas, router               0, pass, 0, 0       0, pass, 0, 0       0, pass, 0, 0       0, pass, 0, 0
Mutants, all / control                   96.7% / 85.0%       96.7% / 95.0%       96.7% / 85.0%       96.7% / 95.0%
Lines, branches                          99.31% / 97.95%     99.31% / 97.61%     99.31% / 97.95%     99.31% / 97.61%
=======================================  ==================  ==================  ==================  ==================

The 3.1 mutant draw has two survivors, 8 (a clock gate's test enable inverted in scan mode) and
95 (the compute reset of ``u_cfar.threshold_busy``), both of run 33. Survivors 108 and 110 of run
33 are killed by the compute reset bench: in 3.1 a ``snapshot_copy`` held at 1 in reset opens the
copies' gate and clears them, which the bench sees as a torn count. Branch coverage is 97.61%
against release 3.0's 97.95%, above the target of 90%. Its cause was not looked into.

3 Not done or not checked
=========================

* The sign-off runs of release 3.0 repeat run 33 on the same layout; their figures are as before
  within the record's rounding.
* No mask or layer check of the sign-off compares the two GDS files; ``make eco2-masks`` does,
  and the frozen check compares the two DEFs.
