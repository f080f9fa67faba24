.. ============================================================================
.. 20_signoff_both.rst
.. Run 20: make signoff of release 1.0 and the ECO, SIGNOFF PASS
.. ============================================================================

=============================================================
Run 20: make signoff of release 1.0 and the ECO, SIGNOFF PASS
=============================================================

``make -j2 signoff`` was run in a fresh clone of commit a94803c, beside the specification's lock,
with an empty build folder and eight threads a tool. It rebuilt release 1.0 from its RTL to GDS
with its views, hand-off folder and own checks, applied the gap-flag patches to a copy, synthesized
it, ran the ECO stage on release 1.0's routed database (run 19), built the ECO layout's views,
hand-off folder and own checks, ran the mutants of the new logic, and then ran the sign-off command
on both configurations, side by side. The whole run took 64 minutes, 45 of them in the longest DRC
deck of each sign-off run.

Release 1.0's routed DEF has the MD5 digest 25f29edab24b0ed0d284de2b600a4720, the same as the
development rebuild of run 18. Run 16 recorded no digest, but its figures are all met again below.
The ECO's routed DEF has the digest 8b632c07cc667fc8ea61ef3da56640a2, the same as the development
build of run 19. Both hand-off manifests name commit a94803c with a clean tree.

A first clean run of commit 9e359f1 stopped in the ECO's views: the scan-inserted view's rule asked
the ECO folder for a stitched database, which only release 1.0's folder has. Commit a94803c makes
the ECO's routed netlist that view, since an ECO has no stitching stage.

The verdicts:

.. code-block:: text

   signoff 1.6d: acq_bank (block, ihp-sg13g2)
   N/A   frozen       the configuration freezes nothing
   PASS  rtl          7 of 7 items passed, 704 s
   PASS  mutants      2 of 2 items passed, 846 s
   PASS  drc          3 of 3 items passed, 2664 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
         note: density was not checked
   SIGNOFF PASS acq_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff 1.6d: acq_bank_eco1 (block, ihp-sg13g2)
   PASS  frozen       7 of 7 items passed, 268 s
         note: placement: frozen.except allows 5 changes
         note: clock_tree: frozen.except allows 4 changes
   PASS  equiv        6 of 6 items passed, 413 s
   PASS  gatesim      24 of 24 items passed, 472 s
   PASS  rtl          7 of 7 items passed, 619 s
         note: not a full proof: 251 of 25720 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 841 s
   PASS  drc          3 of 3 items passed, 2732 s
   SIGNOFF PASS acq_bank_eco1: 31 passed; not applicable: rebuilt, levels, faults

The main figures of both, from the sign-off command and the project's own checks in the same run,
are these.

=======================================  =========================  =========================
Figure                                   Release 1.0                Release 1.1 (ECO)
=======================================  =========================  =========================
Setup slack, slow, func / shift          +0.770 / +0.363 ns         +0.769 / +0.362 ns
Hold slack, fast / slow                  +0.095 / +0.342 ns         +0.095 / +0.333 ns
Clock latency, skew, slew (sign-off)     2.287 ns, 0.300 ns, 52 ps  2.288 ns, 0.300 ns, 94 ps
Register skew, clk / hclk, slow (own)    0.284 / 0.101 ns           0.284 / 0.101 ns
SRAM clock lead, slow (own)              0.778 ns                   0.779 ns
Static IR drop                           0.076% (0.92 mV)           0.076% (0.92 mV)
Standard cells, full load                35.844 mW                  35.847 mW
Two of six, of full load                 15.110 mW, 42.2%           15.111 mW, 42.2%
Idle, of full load                       1.829 mW, 5.1%             1.829 mW, 5.1%
Power at the sign-off workload           64.65 mW                   64.65 mW
DRC, LVS, antennas, router               0, pass, 0, 0              0, pass, 0, 0
Cell area, wire length                   901,100 um2, 2,600,360 um  901,358 um2, 2,606,632 um
Synthesized cells                        36,602                     36,729
Mutants, all / control                   93.3% / 85.0%              93.3% / 85.0%
Lines, branches                          99.33% / 98.05%            99.33% / 98.05%
Cells added, removed, moved, resized     -                          24, 5, 0, 0
Nets rerouted                            -                          58
=======================================  =========================  =========================

The project's own checks passed on both layouts: four-state outputs after reset on the RTL and the
synthesized netlist, the scan shift through all eight chains of the routed netlist (1,250 shift
cycles on release 1.0 and 1,251 on the ECO, whose chain 0 holds 995 flip-flops), the floorplan,
scan and idle-cell check on the routed DEF, the clock report at both corners, the share of gated
flip-flops, the routed power with the shared logic at 16.3% of full load, and the abstract check.
``make eco-mutants`` killed all seven mutants of the new logic.

The sign-off command's mutants drew the same 53 mutants on both configurations, with the same
verdicts: 28 of 30 caught among all and 17 of 20 among the control mutants. Line coverage is
99.331% on release 1.0 and 99.334% on the ECO, and branch coverage 98.05% on both.

The clock slew of the ECO layout is 94 ps at ``u_det_queue.drop_seen/CLK`` against the limit of
150 ps, where release 1.0's worst was 52 ps. The drop memory hangs on the nearest leaf of its gate
with room under the fanout limit, which lies farther away than its neighbours' leaf. This is
within the limit and was left as it is. Not judged by the run: metal density, the SRAMs' insides in
DRC and LVS, glitch power, and current density in the grid.
