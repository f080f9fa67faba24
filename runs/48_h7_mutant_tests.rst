.. ============================================================================
.. 48_h7_mutant_tests.rst
.. Run 48: tests for survivors 8 and 95, reset edge, shared defaults
.. ============================================================================

========================================================================
Run 48: tests for mutant survivors 8 and 95, the reset edge and defaults
========================================================================

The mutant check of ``acq_bank_h7`` left the two survivors of release 3.1 (run 42). Each got a test
of its own, the compute reset's entry edge was counted from the RTL and checked, and the benches'
define defaults moved into one include file. The RTL, release 3.1's patch and the layouts are
unchanged. The mutant check was run on the derivative before and after::

   signoff run signoff/acq_bank_h7.toml --only mutants -j 4 --out build/signoff/h7_mutants
   signoff run signoff/acq_bank_h7.toml --only coverage,mutants -j 4 --out build/signoff/h7_mutants_after

1 Survivors
===========

The first run, on commit d70c7ac, gave::

   all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent, 1 set aside)
   survivor 8 (all): acq_clock_gate.sv:13: ... test_enable inverted at pin SCE of
       g_slice[1].u_slice.u_tap_gate.u_cell
   survivor 95 (control): acq_cfar.sv:328: ... rst stuck at 0 as the condition of 'if (rst) begin',
       in the logic of u_cfar.threshold_busy

Survivor 8 leaves slice 1's tap gate open. The gate is clocked by the slice's root clock, which a
disabled slice holds still, so a check that a disabled slice's gated clocks stay still does not
see it. Slice 1 is enabled in the partial load (h = 1 and 4, as in the testbench's partial run),
and there the gate passes root edges outside the tap cycles. The tap registers then take zero
lane masks and the code window, and the accumulator reads the tap sums only in tap cycles, so no
output changes. With ``scan_en`` high every gate of the RTL is open, which the specification does
not allow in the functional mode and the sign-off sets aside. No port shows this survivor, and
only the gated clock itself does.

2 Clock gate run
================

The sign-off's design check reads the testbench of ``design.json`` alone. A trial extra bench that
named ``dut.g_slice[1].u_slice.tap_clk`` passed it (``bench/inside: 0 places``) and passed the
coverage check, but the mutant check could not build it::

   error run: the bench does not build: %Error: ...: Can't find definition of 'g_slice' in dotted
   scope/variable: 'dut.g_slice'

The mutants are drawn in a flattened copy of the design, in which the RTL's hierarchical names do
not exist. The kit's clock gate cell ``sg13g2_slgcp_1`` is instantiated in the RTL and in that copy
alike, so the frame spacing bench binds a probe to it. The probe counts each gated edge by slice,
read from its own path, and calls an edge stray when neither its enable nor ``scan_en`` was high
while the clock was low. A new run of the bench, ``clock_gates``, enables h = 1 and 4, then h = 0
and 2 by an apply in mid-stream, then stops the input. It fails on a stray edge, on an edge in a
disabled slice after its drain, on an edge in any slice with no input, and on an enabled slice
without edges (a probe that sees nothing)::

   clock gates: 91 gates in 7 slices; 79594 and 79876 slice edges in windows of 300 samples with
   two enabled, apply at sample 300
   clock gates: no edge in a disabled slice, none in 3000 idle cycles, 0 stray of 312565 gated edges

The run is in the derivative's sign-off configuration, with a fault of its own
(``tap_test_enable``). On mutant 8 it fails with five stray edges::

   MISMATCH clock gates: 5 gated edges without their enable while scan_en was low, the first at
   acq_bank_frames_tb.dut.g_slice[1].u_slice.u_tap_gate.u_cell.u_gate_probe at 1620.7 ns

Only five root edges of the whole run meet slice 1's tap gate with its enable low, so the survivor
costs little power. ``make frames-bench-gates-fails`` runs two copies of ``rtl/`` at six
hypotheses: with slice 1's tap gate test enable inverted the run fails on stray edges alone, and
with every root gate open in every frame it fails on the disabled slices alone.

3 Survivor 95 and the four-state check
======================================

Survivor 95 removes the compute reset of ``u_cfar.threshold_busy``. In two states the flag then
follows its own logic through the reset. ``lag_done`` is 0 from the first reset edge, and the
unreset step selector walks on, so the flag clears at most 14 edges after the ``lag_done`` that set
it (12 at six hypotheses). A ``lag_done`` on R itself restarts it, and it clears on R + 14, within
the 16 cycles of the specification's minimum reset. The compute reset bench also places resets of
3, 5 and 12 cycles, after which the flag can still be set, but every ``lag_armed`` is 0 for the
next 1,022 lags (510 fill lags and a noise period). No operand or product is then armed, and the
stale flag moves only the step and check selectors, which the next ``lag_done`` reloads. From
the sign-off's start of all ones it clears well inside the benches' first reset of 24 cycles. No
input that the specification allows shows this mutant at a port in two states. The mutant check
ran it through every run of the testbench and of both extra benches, among them the compute reset
bench's 860 snapshot and 1,395 apply placements, with resets of 3, 5, 12 and 20 cycles at every
phase of both handshakes, and none failed. The sign-off's mutant check is two-state, so it keeps
the mutant as a survivor.

In four states the flag is unknown from power-up and stays so through the reset, because its next
value depends on itself and on the unreset selector, until the first lag. The four-state check
(``make xcheck``) now also reads every control register of the RTL: each register that the RTL
gives a reset value, and the synchronizer stages, except the compute-side counter copies and apply
sample that release 3.1 holds through a reset. They must be known at every falling edge of their
clock from the end of the first 16-cycle reset on, and through a 16-cycle compute reset placed
while samples stream, after which the configuration is applied again. The RTL of all three
configurations passes (control registers checked on 2,529 clk edges, 72 samples), and so do the
synthesized netlists of all three, whose runs check the outputs with the same sequence. ``make
xcheck-fails`` shows the check failing on the mutant's copy, where no output is unknown::

   xcheck: u_cfar.threshold_busy unknown at 117.60 ns (000000000000000X)

and on the frame counter's copy, where ``s_axis_tready`` is. The simulator's four-state run is not
part of the sign-off, so its catch does not count in the mutant score.

4 Reset entry edge
==================

``rst_n`` passes ``acq_reset_sync``: one ``acq_sync`` of two flip-flops clocked by ``clk``, with
``~rst_n`` at its first stage and ``rst`` leaving the second. Every compute register resets
synchronously on ``rst``, and the clock gates of those registers open on it. Counting the first
``clk`` edge after the fall as edge 1, the first stage takes the fall on edge 1, ``rst`` is high
from edge 2, and the registers take their reset values on edge 3, the reset edge R. That holds
when the fall meets the first stage's setup time before edge 1, which a simulation without delays
gives for every fall off an edge. A fall within that window is taken on edge 2, so R is edge 4.
The documents said "at the latest the third" and "by the third" edge. The interface document,
section 5.1 and its table of section 6, and the integration notes, section 4, now count the
edges as above, and note that a transfer can still complete on R itself.

The compute reset bench now models ``s_axis_tready`` at every edge: 0 on the reset edges, high
from the first edge after them and whenever no frame runs, low from a transfer until the last
cycle of its frame. The old check held only the upper bound (ready low on the reset edges). In
every run at least one reset must meet the port ready on edge 2 of its fall, so that R shows as
ready's fall on edge 3. At 7.35 ns, 32 of 860 snapshot placements and 362 of 1,395 apply
placements did so (30 and 349 at 6.25 ns). ``make resets-bench-entry-fails`` runs release 3.1's
RTL with a synchronizer of three stages and of one::

   MISMATCH s_axis_tready 1 after clk edge 3 of the rst_n fall, expected 0 with R on edge 3
   MISMATCH s_axis_tready 0 after clk edge 2 of the rst_n fall, expected 1 with R on edge 3

5 Shared defaults
=================

The defaults of ``ACQ_TOP`` and ``ACQ_HYPOTHESES`` stand once, in ``tb/acq_bank_defaults.svh``,
which the testbench, the model, the frame spacing, compute reset, four-state and scan benches and
the trace probe include. ``design.json`` and its two siblings name ``tb`` as the bench's include
folder, the sign-off's extra benches carry ``inc = ["tb"]``, and the Makefile's rules, the
simulator's rules in ``tools/tools.mk``, and the bench comparison, trace and mutant scripts pass
it. ``make bench-lines`` gives the same 32 identical runs, and ``bench-lines-fails`` fails the
same 6 of 32.

6 Results
=========

The table gives the sign-off's figures on ``acq_bank_h7`` before and after.

==================================  ==========================  ==========================
Figure                              Before (d70c7ac)            After (a3a5714)
==================================  ==========================  ==========================
Mutants, all                        96.7% (29 of 30)            100% (30 of 30)
Mutants, control                    95.0% (19 of 20)            95.0% (19 of 20)
Survivors                           8, 95                       95
Lines, branches                     99.3% / 97.6% (run 42)      99.31% / 97.61%
Mutant check time                   348 s                       504 s
==================================  ==========================  ==========================

Release 3.0 and 3.1 keep their figures. Their configurations gained only the include folder, and
their extra benches keep their runs: ``make ci-signoff`` gave ``acq_bank`` 96.7% / 85.0% with
survivors 8, 95, 108 and 110, and 99.31% / 97.95%, as in run 37, and the coverage and mutant
checks of ``acq_bank_eco2`` gave 96.7% / 95.0% with survivors 8 and 95, and 99.31% / 97.61%, also
as in run 37. The clock gate run is not added to them, because it would kill survivor 8 there too
(the copy of ``frames-bench-gates-fails`` at six hypotheses is that mutant) and so change their
sign-off results.

Every other check of this change passed on the last commit:

* ``make ci-signoff ci-eco2 THREADS=4``: lock, design and bench of all four configurations of
  releases 3.0 and 3.1, with the coverage and mutants of ``acq_bank``, in 7 min 19 s.
* ``make ci-h7 THREADS=4``: lock, design and bench of ``acq_bank_h7`` (16 of 16 items) and its
  early checks on its synthesized netlist (33,860 cells, as in run 40), in 61 s.
* ``make h7-frames-bench h7-resets-bench resets-bench frames-bench``: every run passes, the clock
  gate run included.
* ``make bench-lines`` and ``bench-lines-fails``, ``frames-bench-gates-fails``, ``xcheck-fails``
  and ``resets-bench-entry-fails``: as above.

7 Not done or not checked
=========================

* Survivor 95 stays a survivor of the sign-off. No two-state input that the specification allows
  shows it at a port (section 3); the four-state check, which the sign-off does not run, catches it.
* The register check names the RTL's hierarchy and runs on the RTL alone. The netlist runs keep the
  output checks. The scan and power activity benches, which read the shared include file, were
  elaborated by the simulator on release 3.0's synthesized netlist with the include folder, and
  fail to elaborate without it, but were not run, since they need a layout.
* The gated clocks are checked in the RTL and the mutants' flattened copy without delays. No gate
  level or timed run of the clock gate run was made.
* Neither the full sign-off nor ``make signoff`` was run. The derivative's faults check, with the
  new fault, ran on its own and passed 3 of 3 in 44 s.
