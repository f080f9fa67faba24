.. ============================================================================
.. 35_eco_held_copies.rst
.. Run 35: metal-only ECO 2, copies held through a compute reset
.. ============================================================================

===============================================================
Run 35: metal-only ECO 2, copies held through a compute reset
===============================================================

Release 3.1 closes R28: a compute reset that begins while an acknowledge crosses to ``hclk`` can
clear the compute-side counter copies and apply sample while the fabric side takes them
(specification, section 12). The change is made in metal alone on release 3.0's routed database,
whose RTL, testbench, constraints, flow and both sign-off configurations stay as they are. ``make``
still rebuilds the release's routed DEF with the MD5 digest 29b36f5207b36e9b9aac06a9c57e6ebd, which
is the start of the ECO. The figures below come from the development build at commit d744793; the
clean-checkout sign-off of run 37 rebuilt the same DEF and the same ECO layout.

1 The patch and its failing case
================================

``eco/held_copies/rtl.patch`` changes two clock-gate enables in ``acq_config_cdc``. Make applies
it to a copy of the RTL under ``build/acq_bank_eco2/src/`` (``make eco2-source``).

==============================  ===========================  ======================
Clock gate                      Release 3.0                  Release 3.1
==============================  ===========================  ======================
``u_snapshot_gate``             ``rst | snapshot_copy``      ``snapshot_copy``
``u_applied_gate``              ``rst | apply_load``         ``apply_load``
==============================  ===========================  ======================

No register is added or removed, and the data inputs keep their reset term, so the patch needs no
new cell. Synthesis of the patched copy at 6.25 ns gives 30,705 cells against 30,716, and is the
reference of the ECO's equivalence check.

The compute reset bench, ``tests/resets/acq_bank_resets_tb.sv``, is written from the interface
document at the ports alone. Two instances of the block take the same inputs, one reading STATUS in
every ``hclk`` cycle and the other SAMPLES or APPLIED_SAMPLE, since counters valid is set for a
single cycle in the R28 window. It places a compute reset in steps of half a ``clk`` period from
five ``clk`` periods before the request until the handshake has ended, at one ``hclk`` phase in
each interval in which the order of the two clocks' edges stays the same, with ``rst_n`` low for
3, 5, 12 or 20 cycles. After each reset it checks the refused writes while STATUS.compute reset is
set, the first access after it, and every register. At 6.25 ns:

========================  =======================  =======================
Run                       ``snapshot_reset``       ``apply_reset``
========================  =======================  =======================
Placements, hclk phases   872, 15                  1,409, 19
Completed before reset    495                      920
Completed after it began  114                      141
Dropped                   263                      348
Run time                  7 s                      11 s
========================  =======================  =======================

On release 3.0's RTL the bench fails in the R28 window (``make resets-bench-fails``)::

   MISMATCH SAMPLES read 0 while counters valid is set, expected 6; snapshot completed, reset
   edge R c+8, copy edge c+3, fabric busy cleared after c+8 (snapshot placement 22: rst_n falls
   36.456 ns from the request edge, low 12 cycles)
   MISMATCH APPLIED_SAMPLE reads 0, expected 6; apply completed, reset edge R c+6, take edge c+2,
   fabric busy cleared after c+8 (apply placement 18: rst_n falls 23.956 ns from the request edge,
   low 12 cycles)

Of the 114 snapshots that completed after the reset began, 42 read 0 with counters valid set on
release 3.0, and all 141 such applies left APPLIED_SAMPLE at 0. The bench is an extra bench of
both 3.1 sign-off configurations, and their fault ``copies_cleared_by_reset`` puts the snapshot
gate's reset back in the patched copy and sees the bench fail.

Nine mutants of the new logic (``eco/held_copies/mutants/``, ``make eco2-mutants``) each put back
the reset, open a gate one edge early, or hold an enable at 1 or 0, and one removes the compute
reset of ``apply_armed``, survivor 110 of run 33. The bench kills all nine at both periods. Mutant
110 dies in two ways: an apply whose acknowledge is already crossing is taken a second time after
a 3-cycle reset and copies an APPLIED_SAMPLE of 0, and an apply dropped by a reset is loaded late,
so that detections appear about 1,030 samples later with every hypothesis disabled.
``make eco2-mutants-fails`` shows that the runner fails on a mutant that changes only a comment.

2 The ECO stage
===============

``flow/eco_held_copies.tcl`` reads the release's DEF into the router and finds each gate's enable
by query: it follows the gate's enable pin back through buffers and inverter pairs to an OR2, one
of whose inputs comes from the reset synchronizer's second stage. The snapshot gate's OR2 serves
that gate alone, so its reset input moves to its other input, ``snapshot_copy``, and the gate then
opens on ``snapshot_copy`` alone. The applied gate's OR2 also opens the working copy's three gates,
which keep the reset, so the gate's enable pin moves to the OR2's other input, the ``apply_load``
net. The stage printed::

   eco: _26136_/B from net5799 to u_config_cdc.snapshot_copy
   eco: u_config_cdc.u_applied_gate.u_cell/GATE from net5214 to net4780
   eco: trim net5799, 2 of 16 paths removed on Metal2 Via1
   eco: trim net5214, 10 of 69 paths removed on Metal2 Metal3 Metal4 Via1 Via2 Via3
   eco: reroute u_config_cdc.snapshot_copy on Metal2-Metal3
   eco: reroute net4780 on Metal2-Metal3

Each of the two pin moves takes a pin off one net and puts it on another, so four nets change,
which is the estimate behind the goal ``nets_rerouted`` of at most 4. A net that loses a pin keeps
its wire up to its other pins: the stage removes the branch that served the lost pin, path by path
from that pin back to where the net's pins stay joined. The two nets that gain a pin are routed
again in an incremental session, held to Metal2 and Metal3. A first trial routed all four nets
anew on Metal2 to Metal5, which changed Metal5 and Via4 too, and net5799 took Metal4 where it had
none. No cell is added, removed, resized or moved, no spare cell is used, and the fill stays in
place. The router ended with no violation, ``check_wiring`` found no fault and
``check_antennas`` no violation. The stage takes 5 s on eight threads.

3 Timing through the rewired nets
=================================

``make eco2-endpoints`` times the routed netlists and parasitics of both layouts at the 160 MHz
grade and gives the worst path through each rewired net (slack in ns).

==============================  =====  ==============  ==============  ==============  ==============
Net                             Check  Slow, 3.0       Slow, 3.1       Fast, 3.0       Fast, 3.1
==============================  =====  ==============  ==============  ==============  ==============
net5799 (compute reset)         setup  1.575           1.590           4.341           4.347
net5799                         hold   2.502           2.490           0.948           0.942
net5214 (working copy gates)    setup  0.249           0.056           1.689           1.623
net5214                         hold   1.294           1.443           0.513           0.563
snapshot_copy                   setup  4.590           4.573           5.444           5.437
snapshot_copy                   hold   0.561           0.575           0.197           0.203
net4780 (``apply_load``)        setup  0.249           0.056           1.689           1.623
net4780                         hold   0.831           0.995           0.323           0.374
==============================  =====  ==============  ==============  ==============  ==============

The worst setup path runs from ``s_axis_tvalid`` through ``apply_load`` and the working copy's
OR2 to the enable of ``u_code_store.u_copy_gate``. It loses 0.193 ns because the inverter that
drives ``apply_load``, an inv_1, now also drives the 180 um branch to the applied gate. The net
that it left, whose inv_8 drove that branch on Metal4 and Metal5 before, is faster. The apply
logic sits at (1,000, 410) um and the applied gate at (932, 299) um, and the nearest spare buffer
is about 500 um away, so a spare cannot shorten the branch, and no cell may be resized. A trial
with the branch on Metal4 and Metal5 gained 25 ps in the flow's extraction and changed two more
masks, so the branch stays on Metal2 and Metal3. Hold through every rewired net moves by -12 to
+164 ps and stays at +0.197 ns or more at the fast corner, so no hold repair is needed.

4 Masks and frozen figures
==========================

``make eco2-masks`` compares the two GDS files: cell placements one by one, and every layer on the
merged shapes around the shapes that differ.

====================  ================  ==============  ============
Layer                 State             Removed um2     Added um2
====================  ================  ==============  ============
Via1                  changed           0.036           0.036
Metal2                changed           0.292           23.867
Via2                  changed           0.072           0.180
Metal3                changed           0.157           14.036
Via3                  changed           0.036           0.000
Metal4                changed           21.180          0.000
Metal1                unchanged         0               0
Every other layer     unchanged         0               0
====================  ================  ==============  ============

Six masks change. Metal4 and Via3 change only where the branch of net5214 is removed. Metal1's
merged shapes do not change, but two Via1 cuts move on pins, and the sign-off's frozen check counts
a via as a shape of its lower layer, so its list of unchanged layers is Via4, Metal5, TopVia1,
TopMetal1, TopVia2 and TopMetal2. A first configuration that listed Metal1 failed that check with
``fail layer/Metal1: 2 changes``. The frozen check keeps ports, pins, pin order, outline and base
layers, with no ``except``. The sign-off command's figures are ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` of 0 and ``nets_rerouted`` of 4 (run 37).

The picture shows the rewired nets and the cells on them in the 3.1 layout (``make eco2-picture``).
No spare cell is used, and all 152 lie outside this view.

.. image:: ../doc/images/acq_bank_eco2_change.png
   :width: 800

5 Not done or not checked
=========================

* The bench's gate-level runs use zero-delay cell models, so a synchronizer that takes one more edge
  after a near miss is not modelled. The sweep of clock orders stands in for it.
* DETECTIONS, DROPS and DESCRIPTORS stay 0 in the compute reset bench, since no completed apply
  there enables a hypothesis. SAMPLES is the only counter with a count above 0 in the R28 window.
* No equivalence proof compares the ECO's routed netlist with release 3.0's: they differ by
  design. The sign-off's equiv and rtl checks compare it with the patched netlist and RTL.
