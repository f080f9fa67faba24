.. ============================================================================
.. 52_eco_dropped_acknowledge.rst
.. Run 52: ECOs for the acknowledge of a dropped request
.. ============================================================================

=========================================================
Run 52: ECOs for the acknowledge of a dropped request
=========================================================

A fabric reset drops a pending apply or snapshot by clearing its busy bit and request, but the
compute side may already have taken the request and raised its acknowledge. In releases 3.1 and
4.0, only a reset that finds an apply pending holds the next transfers, for three ``hclk`` cycles.
After a one-cycle reset that finds a snapshot pending, a SNAPSHOT written in the first address
phase after it raises its request while the dropped request's acknowledge is still on its way. That
acknowledge then completes the new snapshot with the counts of a copy edge before the new request
rose. Releases 3.2 (``acq_bank``) and 4.1 (``acq_bank_h7``) mend this in metal alone on the
routed databases of releases 3.1 and 4.0. The figures below come from the development build of
commit 1bd0d7a, whose routed DEFs of releases 3.0, 3.1 and 4.0 have the MD5 digests of their
releases.

1 The patch
===========

``eco/dropped_acknowledge/rtl.patch`` changes one line of ``acq_ahb_regs``: the fabric reset
loads the hold register ``clear_delay`` with 3'b111 when apply busy or snapshot busy is set, where
it took apply busy alone. A transfer whose address phase ends on one of the next three ``hclk``
edges is then held with wait states and taken on the fourth. The configuration still clears at
once when no apply is pending.

The hold is long enough at both grades and every alignment of the clocks. The request falls on the
reset's first edge r. Its synchronizer in ``clk`` shows it low at the latest after the third
``clk`` edge after r, one edge later than without delays, so the compute side's acknowledge can
rise at the latest on that third edge and falls on the fourth, at most 4 x 7.35 = 29.4 ns after r
at 136 MHz (25.0 ns at 160 MHz). The acknowledge's synchronizer in ``hclk`` samples it low for good on edge r + 3
(45.5 ns), and its output is low from edge r + 4. A write held by the reset is taken on edge r + 4,
and its request rises on r + 5 at the earliest, when the dropped acknowledge has been low at the
synchronizer's output for a cycle. The same bound held for an apply in releases 3.1 and 4.0.

2 The bench and its failing case
================================

The compute reset bench (``tests/resets/acq_bank_resets_tb.sv``) has two runs more,
``snapshot_fabric_reset`` and ``apply_fabric_reset``. Each places 900 SNAPSHOT or APPLY writes,
each at its own ``hclk`` phase against ``clk``, and pulls ``ahb_hresetn`` low one, two or three
``hclk`` edges after the request's edge Q: 600 resets of one cycle, 150 of two and 150 of three.
The same write follows in the first address phase after the reset, and the bench polls until it
completes. From the ports alone it checks that SAMPLES is the count of a take edge from the third
``clk`` edge after the write's own Q up to its completion, that APPLIED_SAMPLE is the count of a
load edge in the same window, and when busy clears. In 771 of the 900 snapshot placements a sample
is accepted between the dropped request's take edge and the new one's earliest, so that a stale
copy shows in SAMPLES.

==========================  ======  =======================================================
Run                         Period  Placements with a mismatch, releases 3.1 / 4.0 / 3.2 / 4.1
==========================  ======  =======================================================
``snapshot_fabric_reset``   6.25    120 / \- / 0 / \-
``snapshot_fabric_reset``   7.35    189 / 189 / 0 / 0
``apply_fabric_reset``      6.25    0 / \- / 0 / \-
``apply_fabric_reset``      7.35    0 / 0 / 0 / 0
==========================  ======  =======================================================

Each run takes 5 to 9 s. Every failure comes from a one-cycle reset on Q + 1, as the case above
says. On release 3.1 (``make fabric-resets-bench-fails``)::

   MISMATCH SAMPLES read 8, expected none, as it completed 2 clk edges after its own Q, before its
   earliest take edge 3 (snapshot placement 0: hclk 0.001 ns after clk, fabric reset on hclk edges
   Q+1 to Q+1, sample 0 clk edges after the dropped take edge)
   MISMATCH SAMPLES read 1687, expected 1688 to 1688, from take edges 3 to 3 clk edges after its
   own Q (snapshot placement 216: hclk 4.602 ns after clk, fabric reset on hclk edges Q+1 to Q+1,
   sample 6 clk edges after the dropped take edge)

The apply runs pass on releases 3.1 and 4.0, whose hold already covers an apply. A copy with no
hold at all, made once by hand and not kept as a target, failed the apply run in 92 placements at
6.25 ns and 174 at 7.35 ns, so the APPLIED_SAMPLE check can fail. The existing compute reset runs
print the same lines as before (``make bench-lines``) and pass on releases 3.2 and 4.1.

3 The ECO stage
===============

``flow/eco_dropped_acknowledge.tcl`` reads the release's routed DEF. It finds the hold term from
the top bit of ``clear_delay``, checks that the two lower bits load it through their OR gates and
that the term reads apply busy through an inverter, and wires the free spare NOR2 nearest the term
to both busy bits. The term's apply busy input moves to the NOR2's output. The spare group's tie
and the term's old input are trimmed back to their other pins, and the two busy nets and the
NOR2's output are routed again on Metal2 and Metal3. The netlist queries and the trimming are
those of release 3.1's ECO, now in ``flow/eco_wires.tcl``, and that ECO still gives its DEF with
MD5 b38708fc739d831da6174138f6386e48. On release 3.1 the stage printed::

   eco: term _45218_ (sg13g2_nor2b_1) reads apply busy on _45218_/A, inverted
   eco: spare_spine0_nor2_0/A from spare_spine0_low to u_ahb_regs.apply_busy
   eco: spare_spine0_nor2_0/B from spare_spine0_low to u_ahb_regs.snapshot_busy
   eco: _45218_/A from net3355 to eco_busy_either_n
   eco: spare spare_spine0_nor2_0 at (446.88, 360.99) um
   eco: trim spare_spine0_low, 2 of 122 paths removed on Via1
   eco: trim net3355, 4 of 8 paths removed on Metal2 Via1

On release 4.0 the term is ``_50043_`` at (85.92, 359.10) um, on the west edge beside the
AHB-Lite pins, and the nearest free NOR2 is ``spare_slice3_nor2_0`` at (593.28, 145.53) um, so the
three routed nets each run about 700 um. Both layouts routed with no violation, and
``check_antennas`` found none. The busy nets lose their spans on Metal4 and Metal5, so a first
probe of the sign-off's frozen check on release 3.2, with Metal4 to TopMetal2 listed as unchanged,
failed on Via3, Metal4, Via4 and Metal5. Both configurations now list the top metals alone. The
routed DEFs have the MD5 digests 16f04ce07d455f16fa3d5f5c5de5209b (3.2) and
10063fc1b2561d2719bdb7663d84adc7 (4.1). The pictures ``doc/images/acq_bank_eco3_change.png`` and
``doc/images/acq_bank_h7_eco1_change.png`` show the rewired nets.

Probe runs of the sign-off on both layouts (``--only frozen,equiv,rtl,slack,electrical,routing,
antenna``) passed every one of those checks, with the netlist proved equal to the synthesized
patched RTL. The sign-off of run 53 gives the figures.

4 What was not done
===================

* The ECO's timing through the rewired nets before and after is not tabled as release 3.1's was,
  because ``scripts/eco_endpoints.tcl`` takes only nets that exist in both layouts and have a
  timed path, and the NOR2's output and the tie are neither. The sign-off times every path.
* The fabric reset runs have not been run on a netlist or with delays. The mend's margin at the
  synchronizer is one ``hclk`` edge (section 1).
* In the bench the hypotheses stay disabled, so only SAMPLES can show a stale copy. A take edge
  later than the earliest is accepted up to the completion.
