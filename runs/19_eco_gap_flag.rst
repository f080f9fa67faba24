.. ============================================================================
.. 19_eco_gap_flag.rst
.. Run 19: functional ECO 1, the gap flag
.. ============================================================================

======================================
Run 19: functional ECO 1, the gap flag
======================================

Release 1.1 adds the gap flag to the descriptor (specification, section 2.8): bit 57 tells that
a candidate was dropped since the previous candidate entered the queue, and bits 63:58 carry
Pc[15:10]. The change was made as a late functional change on the routed database of release 1.0
(commit c4044fc), which stays as it is. The RTL, testbench, constraints, flow scripts and sign-off
configuration of release 1.0 are unchanged, and ``make`` still rebuilds its routed DEF with the MD5
digest 25f29edab24b0ed0d284de2b600a4720. Run 16 wrote down no digest, so the rebuild was matched to
run 16 by its figures (run 18), and the clean-checkout build of run 20 gave the same digest again.

The stage's figures below come from the development build of the ECO. Its ECO DEF has the MD5
digest 8b632c07cc667fc8ea61ef3da56640a2, as does the one that the clean checkout of the release
commit a94803c built in run 20, so the two are the same layout. The sign-off figures are those of
run 20.

1 The patch
===========

The RTL change is ``eco/gap_flag/rtl.patch``, applied by make to a copy under
``build/acq_bank_eco1/src/``. It touches two modules:

* The detection queue gains one register, ``drop_seen``. A drop sets it, the write of a
  candidate's first word clears it, and a compute reset clears it. The first word's reserved bit
  39 carries its value into the SRAM.
* The estimator takes bit 39 of the record into a new register, ``held_gap``, beside the other
  held fields, and places it at bit 57 of the descriptor. The level keeps the bit numbers 6:1 of
  its register, so the six bits that stay keep their names, and ``held_level[0]`` goes.

The testbench patch, ``eco/gap_flag/tb.patch``, moves the model to the 1.1 format, checks the flag
of every descriptor in every run (the flag must be 1 exactly when one of the model's candidates
between it and the previous descriptor of the epoch never arrived), and adds the run ``test=gap`` (three rounds of drops
under held backpressure, the last one cut by a compute reset, after which the first descriptor
must have no flag).

The patched copy was synthesized with the release's script. It gives 36,729 cells against
36,602, so synthesis restructured logic far from the change and a structural difference of the
two netlists is of no use (an early trial of that kind found 5,319 changed endpoints).
``scripts/eco_patch.py`` therefore compares every net of both netlists by its values over 1,024
random patterns, with flip-flop outputs, SRAM outputs and input ports as sources named alike in
both. It found the change below among 27,885 endpoints.

=====================================  ==============================================
Item                                   Count
=====================================  ==============================================
Endpoints changed                      12: the D, RESET_B and CLK of the 3 new
                                       flip-flops, the queue SRAM's A_DIN[39], and the
                                       D of ``m_axis_tdata[57]`` and ``skid_data[57]``
Flip-flops added                       3: ``u_det_queue.drop_seen``,
                                       ``u_det_queue.word0[39]``, ``u_estimator.held_gap``
Flip-flops removed                     1: ``u_estimator.held_level[0]``
Gates copied from the new netlist      12 (3 of them ties)
=====================================  ==============================================

``word0[39]`` is new in the netlist because synthesis of release 1.0 removed the unread bits 47:39
of the first read word. Note that the queue SRAM's data pin 39 was not tied in release 1.0: it
carried bit 39 of the second word (Pd) through an AND gate, which the change replaces by a
multiplexer with ``drop_seen``.

2 The ECO stage
===============

``flow/eco_patch.tcl`` is a scripted stage on ``build/acq_bank/final.odb``, written as plain
OpenROAD commands. It locks the 49,002 placed cells of the release, removes the fill, and in an
incremental global routing session:

* creates the new flip-flops as scan flip-flops and the copied gates, and connects every changed
  endpoint to the layout's driver of the same value, or to a copied gate;
* gives ``held_gap`` the chain slot, scan enable and clock leaf of ``held_level[0]``, which goes;
* places the other new cells at the mean of their drivers and loads and legalizes them, so that
  only they move;
* hangs ``drop_seen`` and ``word0[39]`` on the nearest leaf of their clock gate's tree with room
  under the fanout limit of 8, and joins each to the shortest ``clk`` chain after its nearest
  flip-flop there (chain 0, from 993 to 995; the chains still differ by at most one);
* removes the 4 released cells that the change leaves without a load: ``_29304_`` (the old AND of
  A_DIN[39]), ``_56169_`` and ``_56170_`` (the old bit 57 of ``m_axis_tdata``) and ``hold10912``
  (a hold buffer of the removed flip-flop);
* holds every released cell and every net whose pins did not change (``set_dont_touch``) and
  repairs: electrical repair always, timing repair when a changed path misses.

Then it ends the incremental routing session, fills, routes in detail, and checks antennas (repair
rounds run only on a violation; none was needed). The stage takes 7 seconds at eight threads.
A first trial stopped at its first connection (``no driver of eco1_gap_4/A1 is left in the
layout``), because the released netlist's driver of that value had been removed by the layout's
buffer removal. The script now takes only drivers that the release's DEF still has.

Timing through the new cells at global routing, before and after the repair:

=============================  ==========  ==========
Changed paths                  Before      After
=============================  ==========  ==========
Setup, slow                    +1.927 ns   +1.927 ns
Hold, fast                     +0.044 ns   +0.138 ns
=============================  ==========  ==========

The two hold misses against the flow's margin of 0.1 ns were the new scan paths into
``word0[39]`` and ``drop_seen``, each from a flip-flop a few microns away
(``g_slice[4].u_slice.square_quadrature[9]`` to ``word0[39]/SCD``, +0.044 ns). Repair added 4 hold
buffers there. Electrical repair added 5 buffers, because ``_55450_`` and ``_55451_`` (the output
stage's selects) reached 9 loads with the new gate, and the new driver of A_DIN[39] reached the
SRAM's slew limit (it was also resized from inv_1 to inv_2). A first placement at the mean of all
pins on the touched nets put the drop memory's gates far from the queue, and its reset path was
0.09 ns slower than any path of release 1.0. Placing each cell by its own drivers and loads made
it +0.710 ns at the slow corner, against +0.715 ns for release 1.0's worst ``clk`` path in the
flow's report.

3 Figures of the change
=======================

The sign-off's ``frozen`` check compares the ECO's DEF with release 1.0's, keeping ports, pins,
pin order, outline, placement and the clock tree. Its figures:

=====================  =====  ===================================================
Figure                 Value  Notes
=====================  =====  ===================================================
cells_added            24     3 flip-flops, 12 gates and ties, 5 electrical and 4
                              hold buffers; the goal is at most 26
cells_removed          5      the flip-flop and the 4 cells without a load; the
                              goal is at most 5
cells_moved            0      the goal is 0
cells_resized          0
nets_rerouted          58     the stage removed the wires of 33 nets, and the
                              router moved the wires of some neighbours
=====================  =====  ===================================================

The ``except`` list of ``signoff/acq_bank_eco1.toml`` names exactly the 3 added flip-flops (clock
tree) and the 5 removed cells (placement), with the reason.

The picture shows the part of the layout that the ECO changed (``make eco-picture``): added cells
in red and the places of removed cells outlined in blue, over the released cells.

.. image:: ../doc/images/acq_bank_eco1_cells.png
   :width: 800

4 Tests of the change
=====================

All twelve runs of the patched testbench pass on the patched RTL in 17 s of Verilator time, and
the sign-off's bench and gate-level simulation pass them on the patched netlist and on the ECO's
routed netlist (run 20). Seven mutants of the new logic, ``eco/gap_flag/mutants/``, are applied on
top of the patch by ``make eco-mutants``, which fails unless the unmutated copy passes and every
mutant fails some run:

=======================  ==============================================  ===================
Mutant                   Change                                          Killed by
=======================  ==============================================  ===================
``gap_never_set``        a drop never sets ``drop_seen``                 overflow, gap
``gap_never_cleared``    the entering candidate does not clear it        overflow, gap
``gap_not_held``         ``drop_seen`` follows the drop alone            overflow, gap
``gap_kept_by_reset``    a compute reset does not clear it               gap
``gap_bit_zero``         descriptor bit 57 is 0                          overflow, gap
``gap_not_stored``       the flag is not written to the first word       overflow, gap
``gap_old_level``        bits 63:57 keep Pc[15:9]                        every run with
                                                                         descriptors
=======================  ==============================================  ===================

``make eco-mutants-fails`` gives the script a mutant that changes only a comment, and passes only
when the script reports it as a survivor and fails. The sign-off's own mutants on the ECO
configuration give 93.3% of all and 85.0% of the control mutants, as for release 1.0 (run 20).

The Liberty views of release 1.1 (``make compare-views`` on the ECO build) agree with the block's
own timing as release 1.0's did in run 14:

.. code-block:: text

   Corner slow (time in ns, capacitance in pF)
   Arc            Port                  Liberty   With OCV      Block Difference   With OCV
   setup          s_axis_tdata[1]       -1.0208    -1.0208    -1.0208     0.0000     0.0000
   hold           s_axis_tdata[5]        1.4364     1.4364     1.4364    -0.0000    -0.0000
   late_output    m_axis_tdata[44]       3.1346     3.2914     3.2887    -0.1541     0.0027
   early_output   m_axis_tdata[45]       2.7677     2.6293     2.6294     0.1383    -0.0001

5 Before and after
==================

The table compares release 1.0 with release 1.1, both signed off again in run 20, where release
1.0's figures equal those of run 16. Power is at the typical corner with the testbench's activity
(``make power-routed`` on each layout).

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
