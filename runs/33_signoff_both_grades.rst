.. ============================================================================
.. 33_signoff_both_grades.rst
.. Run 33: sign-off of both grades from a clean checkout
.. ============================================================================

=======================================================
Run 33: sign-off of both grades from a clean checkout
=======================================================

A fresh clone of commit 6e7c625, with an empty build folder, ran::

   make -j2 signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record

It built the layout once at 6.25 ns, with its views, hand-off folder, density report and the
project's checks, and then signed off the 136 MHz grade (``signoff/acq_bank.toml``) and the
160 MHz grade (``signoff/acq_bank_160.toml``) one after the other, each writing its figures to
``runs/signoff.csv``. Both gave SIGNOFF PASS, with the kit's extra DRC rules::

   SIGNOFF PASS acq_bank: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS acq_bank-160: 30 passed; not applicable: frozen, rebuilt, levels, record

The record check is not applicable in a recording run, which writes the figures instead of
comparing them (16 figures for each grade). The release runs of run 34 compare them. An earlier
attempt at 3cc1c70 stopped after three minutes, because ``make check-pins`` named the routed DEF,
which no rule makes, where it needed the routed database; 6e7c625 mended that. The whole run
took 82.5 minutes, two thirds of it in the two DRC runs.

1 The layout
============

The routed DEF has MD5 29b36f5207b36e9b9aac06a9c57e6ebd, the same as the builds of runs 31 and
32. The project's checks on it:

* Floorplan and scan check on the routed layout: all passed, with 152 spare cells in 8 groups
  and 6,948 of 6,948 flip-flops in the chains.
* ``make check-pins``: 184 signal pins as in ``flow/pins.txt``; ``check-pins-fails`` refuses a pin
  moved by one track.
* Scan shift through every chain: ``scan: PASS, 8 chains, 1176 shift cycles of 40 ns``.
* Four-state check on the RTL and the netlist: no unknown output after reset.
* Gate share of the routed netlist: 6,949 of 6,964 flip-flops gated, 99.78%, the 16 spare
  flip-flops among them.
* Clock report at both periods: clk register skew 0.293 ns at the slow corner (bound 0.31 ns),
  SRAM lead 1.021 ns at the slow corner and 0.401 ns at the fast corner.
* Hold census (run afterwards on the same build): 52 buffers, 12 of them on scan data.
* Frame spacing bench: ``word_gap`` and ``frame_drain`` pass; gap flag mutants: 7 of 7 killed.
* Metal density: every layer but GatPoly under its minimum, none over a maximum (no fill, as
  before).
* A slow Liberty view written with the constraints at 7.35 ns equals the one at 6.25 ns line for
  line, so the views serve both grades. ``make compare-views`` (run afterwards on the same build)
  finds the Liberty arcs within 2.3 ps of the routed block's timing at both corners, once the OCV
  derate is applied.

2 Figures by grade
==================

The table gives the sign-off command's figures.

=======================================  ==========================  ==========================
Figure                                   160 MHz                     136 MHz
=======================================  ==========================  ==========================
Setup, slow, func / shift                +0.226 / +0.575 ns          +1.326 / +0.575 ns
Setup, typical / fast, func              +1.173 / +1.693 ns          +2.273 / +2.793 ns
Hold, fast / slow                        +0.049 / +0.169 ns          +0.049 / +0.169 ns
Clock latency, skew, slew                2.236 ns, 0.288 ns, 52 ps   2.236 ns, 0.288 ns, 52 ps
Crossing bounds                          6.25 ns (goal 6.25)         7.35 ns
Static IR drop, VDD / VSS                0.109% / 0.092%             0.092% / 0.078%
Power at the sign-off workload           63.85 mW                    54.40 mW
Standard cells at the workload           28.45 mW (goal 32.3)        24.25 mW (goal 31.05)
Mutants, all / control                   96.7% / 85.0%               96.7% / 85.0%
Lines, branches                          99.31% / 97.95%             99.31% / 97.95%
DRC, LVS, antennas, router               0, pass, 0, 0               0, pass, 0, 0
synth_cells                              30,716                      30,716
=======================================  ==========================  ==========================

The worst ``clk`` paths at the slow corner of the 160 MHz grade start at the sample port, whose
budget of 3.3 ns leaves 2.73 ns of the 6.25 ns period (specification, section 11.2), and end in the
code store's register of the previous code word. The first register-to-register path follows::

   clk 0.2258  s_axis_tvalid -> u_code_store.previous_word[11]$_SDFF_PP0_/D
   clk 0.2261  s_axis_tvalid -> u_code_store.previous_word[10]$_SDFF_PP0_/D
   clk 0.2278  s_axis_tvalid -> u_code_store.previous_word[9]$_SDFF_PP0_/D
   clk 0.2508  s_axis_tvalid -> u_code_store.previous_word[6]$_SDFF_PP0_/D
   clk 0.2626  u_det_queue.word1[2]$_DFF_P_ -> u_estimator.u_divider.divisor_zero$_DFFE_PP_/D

At 136 MHz the worst func path has +1.326 ns, and both grades share the shift mode's +0.575 ns,
since the shift budget of ``scan_en`` moves with the period.

The project's routed power at the typical corner, with the testbench at each grade's period:

============  =================  =================
Run           160 MHz            136 MHz
============  =================  =================
Full load     28.958 mW          24.647 mW
Two of six    12.759 mW, 44.1%   10.878 mW, 44.1%
Idle          1.992 mW, 6.9%     1.752 mW, 7.1%
============  =================  =================

3 What stays open
=================

The sign-off's equivalence of the RTL with the netlist rests on 20,000 random cycles for 354 of
22,921 compare points (353 in release 2.0), the slices' lag power among them. The routed netlist is
proved equal to the synthesized one in full.

The mutant draw leaves four survivors, none of which changes an output:

* 8, the test enable of slice 1's tap gate inverted: the gate is then open in every cycle, and the
  extra edges only rewrite zero masks and values that the accumulator never reads (run 04).
* 95, the CFAR threshold sequencer's reset removed: a sequence under way ends by itself within
  2H + 3 cycles, and the first lag after reset reloads every register first (run 04).
* 108, the snapshot copy strobe's reset value set to 1: the first edge after release copies
  counters that are still 0 (run 04).
* 110, the compute reset of the configuration crossing's handshake flags removed. The flags that
  keep a request found high after a reset from being loaded then keep their values through the
  reset. A compute reset lasts at least 16 ``clk`` cycles, and the fabric side drops its request
  levels as soon as the synchronized reset status reaches it, so the compute side sees the
  request low before its reset ends and the flags' reset values are never needed. This mutant is
  new in the draw of release 3.0, whose text changed in the slices and the frame sequencer.

The two busy-term survivors of run 26 are killed by the frame spacing bench. By the locked
testbench alone the figures are 93.3% and 80.0%, which bind at a release.
