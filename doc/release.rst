.. ============================================================================
.. release.rst
.. Releases of acq_bank and acq_bank_h7
.. ============================================================================

======================================
Denholm-ACQ acquisition bank: releases
======================================

Releases 1.0 to 3.2 are of the block ``acq_bank``, with six hypotheses, and releases 4.0 and 4.1
are of its derivative ``acq_bank_h7``, with seven. Each release is named by the commit of its
design. The repository holds no release tags. Section 9 gives every target against the figures
of releases 1.0 to 3.0.

1 Release 1.0
=============

Release 1.0 of ``acq_bank`` is the design of commit c4044fc, with the RTL frozen at bf4611b, the
exact 4:1 outline and the spine clock trunk. Commit f018f6e adds this document and the records of
its sign-off runs. Between c4044fc and f018f6e only documents, run records and the unit picture
changed. The RTL, testbench, constraints, flow scripts, sign-off configuration and recorded
figures are those of c4044fc.

Two runs signed it off, both from a clean checkout of c4044fc with an empty build folder:

=====  =====================================================  ===============================
Run    Command                                                Verdict
=====  =====================================================  ===============================
16     ``make signoff`` (layout to GDS, views, own checks,    SIGNOFF PASS, 30 checks passed,
       the whole sign-off with the kit's extra DRC rules)     4 not applicable
17     ``signoff run signoff/acq_bank.toml --release``        SIGNOFF PASS, 30 checks passed,
       on the build of run 16                                 4 not applicable
=====  =====================================================  ===============================

The release run applies the release bars, under which nothing may be open, and leaves out the
kit's extra DRC rules for a block of over 10,000 cells; run 16 ran them. Runs 16 and 17 are
recorded in the run records.

1.1 Figures
-----------

The main figures of run 16 are given below. Power is at the typical corner with the testbench's
activity.

=======================================  ==============================================
Figure                                   Value
=======================================  ==============================================
Die, core                                3,084.48 x 771.12 um, 3,031.68 x 725.76 um
Cells (synthesized)                      36,602
Setup, slow corner, func / shift         +0.770 / +0.363 ns
Hold, fast / slow corner                 +0.095 / +0.342 ns
Register skew, clk / hclk, slow          0.284 / 0.101 ns
SRAM clock lead, slow                    0.778 ns
Standard cells, full load                35.844 mW
Two of six, idle                         42.2%, 5.1% of full load
Static IR drop                           0.076%
DRC, LVS, antennas                       0, pass, 0
Throughput, latency                      32.00 cycles per sample, 73 cycles
=======================================  ==============================================

1.2 Closed and open
-------------------

Closed in this release: the exact 4:1 outline at 52% of the frozen instance area, the spine clock
trunk with each slice SRAM on its own copy of the slice's clock gate, the removal of cells that
drive nothing, the directed testbench run of the CFAR's factor queue, one scan budget per mode, the
shared logic's power inside the plan's allowance (16.3%), and the hand-off views below.

Open in this release:

* The cell count is 36,602, 22% above the requirements' "about 30,000" (listed in
  ``signoff/pending``; specification, section 10).
* The block has no metal fill, and the sign-off configuration leaves the command's density check
  off. Every layer but GatPoly is under the kit's minimum, which the chip's fill step must add
  (integration notes, section 5.1, with the command's figures for release 3.1 from run 39).
* The two SPEF files are one nominal extraction with the capacitance scaled by 1.12 and 0.88.
* The Liberty views' clock-to-output arcs leave out the 5% OCV derate, which the chip must apply
  (run 14).
* Five mutant survivors change no output under any input that the specification allows (run 04).
* The SRAMs are black boxes in DRC and LVS, and the equivalence proof rests on random cycles for
  249 of 25,714 compare points.

1.3 Hand-off views
------------------

``make handoff`` builds the views from a clean checkout and gathers them into
``build/acq_bank/handoff/`` with ``MANIFEST.txt``, which gives each file's size, SHA-256 and the
commit. The folder holds the GDS, the LEF abstract, the Liberty views at the slow and fast corners,
the scan-inserted and routed netlists, the SPEF at both corners, the SDC of the func and shift
modes, and the three power reports (full load, two of six, idle) with their summary. The
integration notes say how the chip uses them.

2 Release 1.1
=============

Release 1.1 adds the gap flag to the descriptor: bit 57 tells that at least one candidate was
dropped since the previous candidate entered the queue, and bits 63:58 carry Pc[15:10]
(specification, section 2.8). It is made as a functional ECO on the routed database of release
1.0, which stays unchanged. The design of release 1.1 is commit a94803c: release 1.0's RTL,
testbench, constraints, flow scripts and sign-off configuration with the patches in
``eco/gap_flag/``, the ECO stage ``flow/eco_patch.tcl`` and the sign-off configuration
``signoff/acq_bank_eco1.toml``. Later commits add only documents, run records, the generated
integration tables, and the picture of the ECO's cells with its script and make target.

Two runs signed it off:

=====  =====================================================  ===============================
Run    Command                                                Verdict
=====  =====================================================  ===============================
20     ``make signoff`` from a clean checkout of a94803c:     SIGNOFF PASS on both (30 and
       release 1.0 rebuilt and signed off again, the ECO      31 checks passed), with the
       applied, and the ECO layout signed off                 kit's extra DRC rules
21     ``signoff run signoff/acq_bank_eco1.toml --release``   SIGNOFF PASS, 31 checks passed,
       on the build of run 20                                 3 not applicable
=====  =====================================================  ===============================

Run 19 records the change and the ECO stage, and run 18 the hold buffers of release 1.0 by the
endpoints they serve, as the input to a later power and area recovery.

2.1 Figures
-----------

The table compares the main figures of release 1.1 with those of release 1.0, both from run 20.
Release 1.0's figures there equal those of run 16. Power is at the typical corner with the
testbench's activity.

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

2.2 Closed and open
-------------------

Closed in this release: the gap flag, with the directed testbench run ``test=gap`` and a check of
the flag in every run, seven mutants of the new logic each killed by a run (``make eco-mutants`` at
a94803c, ``make gap-mutants`` on main),
the ECO on the released layout with no released cell moved, and the census of release 1.0's hold
buffers (run 18). The documents now name each release by its commit, since the repository holds
no tags.

Open in this release: every open item of release 1.0 stays open. In addition:

* The ECO's netlist difference rests on random patterns. The sign-off's equivalence checks prove
  the result against the patched netlist, and against the patched RTL with 251 of 25,720 compare
  points on random cycles (249 of 25,714 in release 1.0).
* The drop memory's clock pin has a slew of 94 ps, under the limit of 150 ps, where release 1.0's
  worst was 52 ps. It hangs on the nearest leaf of its clock gate that had room under the fanout
  limit (run 20).
* The flow script ``flow/idle_cells.tcl`` of release 1.0 can visit a cell after removing it when a
  removal leaves its driver without a load. Release 1.0 never met that case, and the ECO stage
  uses its own removal instead. The script stays unchanged in this release, since release 1.0 must
  rebuild exactly. Release 2.0 mends it.

2.3 Hand-off views
------------------

At a94803c, ``make eco-handoff`` builds the views of release 1.1 from the ECO layout and gathers
them into ``build/acq_bank_eco1/handoff/``, with the same files and manifest as release 1.0. The
scan-inserted netlist of release 1.1 is its routed netlist, since an ECO has no stitching stage.
The integration notes give the figures and tables of release 1.1.

3 Rebuilding releases 1.0 and 1.1
=================================

Main now holds release 1.1's function in its RTL and testbench: the RTL and testbench patches of
the ECO are folded in, the bench runs ``test=gap`` as its twelfth run, and the ECO build (the
patches, the ECO stage, its sign-off configuration and make targets) has left main. The mutants of
the gap flag logic moved to ``tests/mutants/`` and run on the folded RTL (``make gap-mutants``).

Each earlier release rebuilds from a clean checkout of its commit with an empty build folder:

=======  ========  ===============================================================================
Release  Commit    Command
=======  ========  ===============================================================================
1.0      c4044fc   ``make signoff``: the layout, views, own checks and the sign-off of
                   ``signoff/acq_bank.toml``
1.1      a94803c   ``make -j2 signoff``: release 1.0 as above, then the ECO on its routed database
                   and the sign-off of ``signoff/acq_bank_eco1.toml``
=======  ========  ===============================================================================

The locked testbench and model are now those of release 1.1 (release 1.0's testbench with the
gap flag patch applied). A sign-off of either commit therefore reports the testbench files
``tb/acq_bank_tb.sv`` and ``tb/acq_model.sv`` as changed against the lock, and its lock check
fails. For release 1.0 this is the expected difference, the gap flag. For release 1.1 the commit's
``tb/`` is release 1.0's, and its ECO configuration runs the patched copy under
``build/acq_bank_eco1/src/tb/``, which equals the lock. The figures of runs 16, 17, 20 and 21 were
taken before the lock changed.

4 Release 2.0
=============

Release 2.0 is release 1.1's function at 16% fewer cells and 29% less standard-cell power, laid out
again on a smaller outline. Every output of the block, at every clock edge, equals that of release
1.1 in the testbench's twelve runs (``make trace-compare`` against commit 849180a). The design of
release 2.0 is commit 9915652, whose RTL froze there. Later commits add documents, run records, the
recorded sign-off figures and generated pictures and tables, and change only the project's own
check scripts outside the build of the layout: the hold census, the trace check's lag lines, and
the simulator command of the trace and mutant scripts.

What changed against release 1.1:

* RTL (run 23): the slices lose the adder tree's two pipeline stages and one of their two
  squarers, and their products and tree become one sum. The CFAR's threshold, record and neighbour
  logic is rebuilt around fewer registers and shifters, and its threshold steps leave unarmed
  hypotheses still. The derotator has one phase adder, the code store a one-word selector with the
  previous word held, and wide configuration copies take flags in place of clear gates.
* Flow (run 24): scan chains are stitched piece by piece, each piece one clock gate's flip-flops,
  and the SRAM clocks lead the registers by 1.1 ns at the slow corner instead of 0.8 ns. The
  idle-cell removal no longer revisits a removed cell.
* Outline: 2,950.56 x 737.10 um (4.003:1, 2,174,858 um2) around a core of 183 rows by 6,037 sites
  at 52.03%, against 3,084.48 x 771.12 um before. The pins keep their edges and their gaps between
  SRAMs, at new positions (integration notes, section 6).
* Checks: the port and lag-bundle trace check against the reference commit, the unit census, the
  hold census with a class for clock-gate enables, and the idle-cell test with its failing case.
* Sign-off configuration: goals on synth_cells (31,500), die area (2,175,000 um2) and standard-cell
  power at the sign-off workload (31.05 mW). The cell count no longer stands in the pending list.

Runs 22 to 28 record the work.

4.1 Figures
-----------

The table gives the main figures of release 2.0 from its clean-checkout sign-off (run 26) beside
those of release 1.1 (run 20). Power is at the typical corner with the testbench's activity.

=======================================  =========================  =========================
Figure                                   Release 1.1                Release 2.0
=======================================  =========================  =========================
Synthesized cells                        36,729                     30,902 (goal 31,500)
Die                                      3,084.48 x 771.12 um       2,950.56 x 737.10 um
Die area, core utilization               2,378,504 um2, 52.00%      2,174,858 um2, 52.03%
Setup slack, slow, func / shift          +0.769 / +0.362 ns         +0.762 / +0.523 ns
Hold slack, fast / slow                  +0.095 / +0.333 ns         +0.124 / +0.376 ns
Register skew, clk / hclk, slow (own)    0.284 / 0.101 ns           0.329 / 0.062 ns
SRAM clock lead, slow (own)              0.779 ns                   1.023 ns
Static IR drop                           0.076%                     0.086%
Standard cells, full load                35.847 mW                  25.492 mW (target 32.3)
Two of six, of full load                 15.111 mW, 42.2%           11.221 mW, 44.0%
Idle, of full load                       1.829 mW, 5.1%             1.739 mW, 6.8%
Standard cells at the sign-off workload  34.50 mW                   25.12 mW (goal 31.05)
Hold buffers, of them on scan data       2,031, 1,056 (in 1.0)      999, 472 (target 528)
DRC, LVS, antennas, router               0, pass, 0, 0              0, pass, 0, 0
Mutants, all / control                   93.3% / 85.0%              93.3% / 85.0%
Lines, branches                          99.33% / 98.05%            99.31% / 97.95%
Throughput, latency                      32.00 cycles, 73 cycles    32.00 cycles, 73 cycles
=======================================  =========================  =========================

Three runs signed it off:

=====  =====================================================  ===============================
Run    Command                                                Verdict
=====  =====================================================  ===============================
26     ``make -j2 signoff SIGNOFF_ARGS=--record`` from a      SIGNOFF PASS, 29 checks passed,
       clean checkout of 9915652                              with the kit's extra DRC rules
27     ``signoff run signoff/acq_bank.toml --release`` on     SIGNOFF PASS, 30 checks passed,
       the build of run 26, with the recorded figures         the record check among them
28     ``make -j2 signoff`` from a clean checkout of          SIGNOFF PASS, 30 checks passed,
       aca110b, the last commit that touches a script         the same DEF as run 26
=====  =====================================================  ===============================

4.2 Closed and open
-------------------

Closed in this release: the cell count, now 3% above the requirements' 30,000 and within the
release's 5%; standard-cell power 29% under release 1.1; hold buffers on scan data halved (472
against 1,056); the cause of the SRAM-input hold buffers, found and removed (49 against 754); the
idle-cell removal's double visit (review table, R16); and the ECO build's duplicate rule and
untested scripts, which left main with the fold (R17, R19).

Open in this release:

* Every open item of release 1.0 but the cell count stays open: no metal fill, SPEF corners scaled
  from one extraction, no OCV derate in the Liberty views' clock-to-output arcs, and five mutant
  survivors (run 26 lists them).
* Two of six takes 44.0% of full load, under the limit of 45% by one point. The shared logic takes
  20.1% of full load against the plan's allowance of 17.5%, since the slices lost a third of their
  power and the shared units little (run 23, section 4).
* The clk register skew is 0.329 ns at the slow corner, under the bound of 0.35 ns by 21 ps.
* The testbench has no run with a sample accepted one cycle after a frame's end at a word start,
  the case that a rejected shared staging selector got wrong unseen (R20).
* Hold buffers on other registers and output ports rose from 183 and 38 to 335 and 143, for a
  cause not traced (run 25).
* The derotator's flags and the CFAR's rebuilt logic have no unit equivalence proof against their
  release 1.1 forms, since their registers do not line up. The testbench, the trace check and the
  sign-off's proofs of the netlist against the RTL cover them.

4.3 Hand-off views
------------------

``make handoff`` builds the views of release 2.0 from a clean checkout of its commit and gathers
them into ``build/acq_bank/handoff/`` with ``MANIFEST.txt``, as for release 1.0. The integration
notes give the outline, pins, clock figures and power of release 2.0.


5 Release 3.0
=============

Release 3.0 is one layout signed off at two grades of the compute clock, 160 MHz (6.25 ns) and
136 MHz (7.35 ns), on release 2.0's die with every signal pin at its release 2.0 position, so that
the chip takes either grade without a floorplan change. Its function is release 2.0's: every
output of the block, and the slices' lag bundle, at every clock edge of the testbench's twelve
runs, equals that of release 2.0 (``make trace-compare`` against commit 9915652). The layout also
carries 152 spare cells for a later metal-only change. The design of release 3.0 is commit
6e7c625. Its RTL froze at 767a8f3 (run 31) and did not change after it.

What changed against release 2.0:

* RTL (run 30): each parity of a slice's staging registers has a partial and a complete word with
  fixed roles, in place of two words that swap roles at each word start. The SRAM write takes the
  complete word through a 2:1 selector in place of a 4:1 one, and the frame sequencer no longer
  sends the word parity bit. Synthesis at 6.25 ns gives 30,716 cells against 31,584 for release
  2.0's RTL.
* Constraints: one SDC serves both grades, each reader naming the period in ``CLK_PERIOD``. The
  crossing bounds follow the period, and the shift budget of ``scan_en`` is 3 ns at 7.35 ns and
  1.9 ns at 6.25 ns (run 29, review table R21).
* Flow: the layout is built at 6.25 ns. Every signal pin is placed from ``flow/pins.txt``, taken
  from release 2.0's routed DEF, and ``make check-pins`` holds a layout to it. A stage after scan
  stitching places the spare cells (run 31). The routed stages take the kit's via resistance, hold
  repair keeps 0.03 ns and pads only the ends under it, and the routed repair aims setup at 0.2 ns
  (run 32). One clock-source walk serves the scan stitching, the clock tree and the floorplan check.
* Checks: the frame spacing bench (``make frames-bench``), an extra bench of the sign-off's
  coverage and mutant checks, with a directed run for R20 and a drain run for the root gate's busy
  terms, and its planted fault; the clock report and the routed power at both grades; the pin
  check (``make check-pins``, and ``check-pins-fails`` on a moved pin).
* Sign-off configuration: ``signoff/acq_bank.toml`` signs off the 136 MHz grade with release 2.0's
  goals, and ``signoff/acq_bank_160.toml`` the 160 MHz grade, with goals on the period, the crossing
  bounds, size, die and standard-cell power at the sign-off workload. Both include the
  specification's limits unchanged, and their shared settings stand in
  ``signoff/acq_bank.common.toml``.

Runs 29 to 34 record the work.

5.1 Figures
-----------

The table gives the main figures of release 3.0 at each grade from its clean-checkout sign-off
(run 33) beside those of release 2.0 (run 26). Power is at the typical corner with the testbench's
activity at the grade's period.

=======================================  ======================  ======================  ======================
Figure                                   Release 2.0, 136 MHz    Release 3.0, 160 MHz    Release 3.0, 136 MHz
=======================================  ======================  ======================  ======================
Synthesized cells                        30,902                  30,716 (goal 31,500)    same netlist
Die                                      2,950.56 x 737.10 um    unchanged               unchanged
Setup slack, slow, func / shift          +0.762 / +0.523 ns      +0.226 / +0.575 ns      +1.326 / +0.575 ns
Hold slack, fast / slow                  +0.124 / +0.376 ns      +0.049 / +0.169 ns      +0.049 / +0.169 ns
Register skew, clk / hclk, slow (own)    0.329 / 0.062 ns        0.293 / 0.074 ns        0.293 / 0.074 ns
SRAM clock lead, slow / fast (own)       1.023 / 0.414 ns        1.021 / 0.401 ns        1.021 / 0.401 ns
Static IR drop                           0.086%                  0.109%                  0.092%
Standard cells, full load                25.492 mW               28.958 mW (limit 32.3)  24.647 mW
Two of six, of full load                 11.221 mW, 44.0%        12.759 mW, 44.1%        10.878 mW, 44.1%
Idle, of full load                       1.739 mW, 6.8%          1.992 mW, 6.9%          1.752 mW, 7.1%
Standard cells at the sign-off workload  25.12 mW                28.45 mW (goal 32.3)    24.25 mW (goal 31.05)
Hold buffers, of them on scan data       999, 472                52, 12 (run 32)         same layout
DRC, LVS, antennas, router               0, pass, 0, 0           0, pass, 0, 0           0, pass, 0, 0
Mutants, all / control                   93.3% / 85.0%           96.7% / 85.0%           96.7% / 85.0%
Mutants by the testbench alone           93.3% / 85.0%           93.3% / 80.0%           93.3% / 80.0%
Lines, branches                          99.31% / 97.95%         99.31% / 97.95%         99.31% / 97.95%
Throughput, latency                      32.00, 73 cycles        32.00, 73 cycles        32.00, 73 cycles
=======================================  ======================  ======================  ======================

Three runs signed it off:

=====  =====================================================  ===============================
Run    Command                                                Verdict
=====  =====================================================  ===============================
33     ``make -j2 signoff SIGNOFF_ARGS=--record`` from a      SIGNOFF PASS for each grade, 30
       clean checkout of 6e7c625: the layout once, then the   checks passed, with the kit's
       136 MHz and the 160 MHz grade                          extra DRC rules
34     ``signoff run signoff/acq_bank.toml --release`` on     SIGNOFF PASS, 31 checks passed,
       the build of run 33, with the recorded figures         the record check among them
34     ``signoff run signoff/acq_bank_160.toml --release``    SIGNOFF PASS, 31 checks passed,
       on the same build                                      the record check among them
=====  =====================================================  ===============================

5.2 Closed and open
-------------------

Closed in this release: the 160 MHz grade on release 2.0's die and pins; the size target at
6.25 ns (30,716 cells against 31,500); the directed run of a sample accepted one cycle after a
frame's end at a word start (R20, run ``word_gap`` of the frame spacing bench, which fails on the
shared selector); the two busy-term survivors of run 26, now killed (R29); the cause of every hold
buffer class, with the buffers down from 999 in release 2.0, and 843 in the layout of f3e2455 at
6.25 ns, to 52 (R31, run 32); the duplicate clock-source walk (R32); the skew bound derived for
6.25 ns (R33); and the synthesis command line in a run record (R30).

Open in this release:

* Every open item of release 2.0 on the layout stays open: no metal fill, SPEF corners scaled from
  one extraction, no OCV derate in the Liberty views' clock-to-output arcs.
* Two of six takes 44.1% of full load at both grades, 0.9 points under the limit of 45%, and the
  shared logic takes 20.8% of full load against the plan's allowance of 17.5%.
* The clk register skew is 0.293 ns at the slow corner, under the bound of 0.31 ns by 17 ps, and
  the fast-corner hold slack at sign-off is +0.049 ns, since the hold margin is now only as large
  as the difference between the flow's extraction and sign-off's (run 32).
* Four mutant survivors change no output (run 33 lists them with the reason for each). One of them,
  the compute reset of the crossing's handshake flags, is new in this release's draw, and its
  reason rests on an argument, not a proof. The extra bench counts for the mutant check but not at
  a release, where the locked testbench alone catches 93.3% and 80.0% and also leaves the two
  busy-term mutants (run 34).
* The staging change has no equivalence proof of the slice against its release 2.0 form, since the
  registers do not line up. The testbench, the frame spacing bench, the trace check and the
  sign-off's proofs of the netlist against the RTL cover it.
* A compute reset that begins while a snapshot's acknowledge is crossing can let counters valid
  read 1 with cleared counts for one ``hclk`` cycle (R28). It is documented and has no testbench
  run. Release 3.1 closes it (section 6).
* CI takes from half an hour to over an hour against its aim of 20 minutes, mostly in the
  equivalence proof of the netlist built at 6.25 ns, whose fast arithmetic forms take the checker
  long and unevenly: 1,356 s at 3cc1c70, 2,342 s at b6326d0, and over 3,400 s, still searching,
  at 7b0a52e when this section was written. Its budget is 7,200 s. Release 2.0's proof took about
  a minute. The cause was a proof on one thread; release 3.1 closes it (section 6).

5.3 Hand-off views
------------------

``make handoff`` builds the views of release 3.0 from a clean checkout of its commit and gathers
them into ``build/acq_bank/handoff/`` with ``MANIFEST.txt``. The SDC stands once for each grade
and mode, and the power reports once for each grade, under ``power/160`` and ``power/136``. The
LEF, Liberty, netlists, SPEF and GDS serve both grades. The integration notes give which file
serves which grade, the spare cells, and the comparison of the pins with release 2.0.

5.4 Rebuilding release 2.0
--------------------------

Release 2.0 rebuilds from a clean checkout of commit 9915652 with an empty build folder:
``make -j2 signoff`` builds its layout at 7.35 ns and signs off ``signoff/acq_bank.toml``, as in
run 26. Its testbench equals the lock, so its lock check passes. Its SDC has no ``CLK_PERIOD``, and
its pins come from its own placement, which ``flow/pins.txt`` of release 3.0 copies.

6 Release 3.1
=============

Release 3.1 is a metal-only change of release 3.0 at both grades. The compute-side counter copies
and apply sample are held through a compute reset, so that a read of a counter while counters
valid is set, and APPLIED_SAMPLE, always return the values of one completed snapshot or apply
(specification, section 12, and the interface document, section 5.1). This closes R28, which had
stood in every release. The design of release 3.1 is commit e77a057. Every later commit changes
only documents and records.

What changed against release 3.0:

* RTL: the patch ``eco/held_copies/rtl.patch`` takes the compute reset out of the enables of the
  two clock gates of the copies. Make applies it to a copy of the RTL under
  ``build/acq_bank_eco2/src/``, and ``rtl/`` stays release 3.0's.
* Layout (run 35): ``flow/eco_held_copies.tcl`` rewires release 3.0's routed DEF. One OR2 input
  and one clock-gate enable pin move to other nets, the two nets that lose a pin are trimmed back
  to their other pins, and the two that gain one are routed again on Metal2 and Metal3. No cell
  is added, removed, resized or moved, and no spare cell is used: all 152 remain. Four nets
  change, and six masks: Via1, Metal2, Via2, Metal3, Via3 and Metal4.
* Checks: the compute reset bench (``tests/resets/``, ``make resets-bench``), an extra bench of
  both 3.1 configurations, with its fault ``copies_cleared_by_reset``, which fails on release 3.0's
  RTL (``make resets-bench-fails``); nine mutants of the new logic
  (``make eco2-mutants``); the mask comparison, the timing through the rewired nets, the ECO's
  hold census and its picture.
* Sign-off configuration: ``signoff/acq_bank_eco2.toml`` (136 MHz) and
  ``signoff/acq_bank_eco2_160.toml`` (160 MHz), with release 3.0's modes, ports, crossings, power
  workload and goals, their shared settings in ``signoff/acq_bank_eco2.common.toml``, a
  ``[frozen]`` table on release 3.0's routed DEF, and goals of 0 cells added, removed, resized and
  moved and at most 4 nets rerouted.
* CI: the equivalence proof runs on eight threads, in up to four attempts of 300 s, and CI took
  384 to 623 s in three recorded runs (run 36).

Runs 35 to 38 record the work.

6.1 Figures
-----------

The table gives the main figures of release 3.1 at each grade from its clean-checkout sign-off
(run 37) beside release 3.0's (run 33). Power is at the typical corner with the testbench's
activity at the grade's period.

=======================================  ======================  ======================  ======================  ======================
Figure                                   3.0, 160 MHz            3.1, 160 MHz            3.0, 136 MHz            3.1, 136 MHz
=======================================  ======================  ======================  ======================  ======================
Synthesized cells                        30,716                  30,705 (patched RTL)    30,716                  30,705
Setup slack, slow, func / shift          +0.226 / +0.575 ns      +0.084 / +0.576 ns      +1.326 / +0.575 ns      +1.184 / +0.576 ns
Hold slack, fast / slow                  +0.049 / +0.169 ns      +0.049 / +0.169 ns      +0.049 / +0.169 ns      +0.049 / +0.169 ns
Register skew, clk / hclk, slow (own)    0.293 / 0.074 ns        0.293 / 0.074 ns        same layout             same layout
Static IR drop                           0.109%                  0.109%                  0.092%                  0.092%
Standard cells, full load                28.958 mW               28.958 mW               24.647 mW               24.647 mW
Two of six, of full load                 12.759 mW, 44.1%        12.759 mW, 44.1%        10.878 mW, 44.1%        10.878 mW, 44.1%
Idle, of full load                       1.992 mW, 6.9%          1.992 mW, 6.9%          1.752 mW, 7.1%          1.752 mW, 7.1%
Cells added, removed, resized, moved     \-                      0, 0, 0, 0              \-                      0, 0, 0, 0
Nets rerouted                            \-                      4                       \-                      4
DRC, LVS, antennas, router               0, pass, 0, 0           0, pass, 0, 0           0, pass, 0, 0           0, pass, 0, 0
Mutants, all / control                   96.7% / 85.0%           96.7% / 95.0%           96.7% / 85.0%           96.7% / 95.0%
Lines, branches                          99.31% / 97.95%         99.31% / 97.61%         99.31% / 97.95%         99.31% / 97.61%
Throughput, latency                      32.00, 73 cycles        32.00, 73 cycles        32.00, 73 cycles        32.00, 73 cycles
=======================================  ======================  ======================  ======================  ======================

The routed power of the three runs equals release 3.0's to the microwatt, since the four rewired
nets carry almost no activity. The 160 MHz grade loses 0.142 ns of setup slack on the path from
``s_axis_tvalid`` through ``apply_load`` to the enable of the code store's copy gate, because the
apply load's inv_1 driver now also drives the 180 um branch to the applied-sample gate (run 35,
section 3).

The runs that signed it off:

=====  =====================================================  ===============================
Run    Command                                                Verdict
=====  =====================================================  ===============================
37     ``make -j2 signoff SIGNOFF_ARGS=--record`` from a      SIGNOFF PASS for all four, 31
       clean checkout of e77a057: release 3.0 at both         checks passed for each 3.1
       grades, the ECO, and release 3.1 at both grades        grade and 30 for each 3.0 grade,
                                                              with the kit's extra DRC rules
38     ``signoff run signoff/acq_bank_eco2.toml --release``   SIGNOFF PASS, 32 checks passed,
       on the build of run 37, with the recorded figures      the record check among them
38     ``signoff run signoff/acq_bank_eco2_160.toml           SIGNOFF PASS, 32 checks passed,
       --release`` on the same build                          the record check among them
=====  =====================================================  ===============================

6.2 Closed and open
-------------------

Closed in this release: the torn counter and APPLIED_SAMPLE reads under a compute reset (R28),
with a bench that places a compute reset at every phase of both handshakes and at every order of
the two clocks' edges, which fails on release 3.0's RTL and passes on 3.1's RTL, its netlist and
the ECO's routed netlist; survivors 108 and 110 of run 33, which that bench kills (R35); CI time,
from half an hour or more to 384 to 623 s in three recorded runs (R34, run 36); and the interface
document's account of which events a snapshot counts (R37).

Open in this release:

* Every open item of release 3.0 stays open but R28 and CI time: no metal fill, SPEF corners
  scaled from one extraction, no OCV derate in the Liberty views' clock-to-output arcs, two of six
  0.9 points under its limit, the clk register skew 17 ps under its bound, fast-corner hold at
  +0.049 ns, the staging change without an equivalence proof against release 2.0.
* The 160 MHz grade's setup slack is +0.084 ns, down from +0.226 ns (run 35). The nearest spare
  buffer stands about 500 um from the apply logic, so no spare can take the new branch's load, and
  a metal-only change may not resize the driver.
* Two mutant survivors of the sign-off's draw, 8 (a clock gate's test enable inverted in scan
  mode) and 95 (the compute reset of ``u_cfar.threshold_busy``), both of run 33, change no output.
  At a release, where the extra benches do not count, the locked testbench alone catches 93.3%
  and 80.0%.
* Branch coverage is 97.61% against release 3.0's 97.95% (runs 33 and 37), one branch fewer: the
  reset arm of ``applied_sample <= rst ? 32'd0 : sample_count`` in ``acq_config_cdc``. Its clock
  gate now opens on ``apply_load`` alone, which is low whenever ``rst`` is high, so no functional
  run can reach the arm. Only ``scan_en`` could open the gate in reset, and in the netlist it
  selects the scan chain of all 32 flip-flops instead. The arm stays in the patched RTL so that it
  describes the layout's gates, which a metal-only change keeps. The locked testbench alone covers
  98.62% of lines and 97.27% of branches (run 38), against release 3.0's 99.31% and 97.95% (run 34),
  because the reset arm of the snapshot copies is now reached only when the first reset edge falls
  on the copy edge, which the compute reset bench places and the locked testbench does not.
* The compute reset bench's gate-level runs use zero-delay cell models, so a synchronizer that
  resolves one edge late is covered by the sweep of clock orders, not by a model of it. The
  interface document, section 4.3, gives the handshake's edges with and without delays, and the
  bench checks those without delays. Its DETECTIONS, DROPS and DESCRIPTORS stay 0, so only
  SAMPLES shows a torn count.
* The sign-off's frozen check counts a via as a shape of its lower layer, so Metal1 is not in its
  list of unchanged layers, although the merged Metal1 mask does not change (run 35, section 4).

6.3 Hand-off views
------------------

``make eco2-handoff`` builds the views of release 3.1 from a clean checkout of its commit and
gathers them into ``build/acq_bank_eco2/handoff/`` with ``MANIFEST.txt``: the GDS, LEF, Liberty
at the slow and fast corners, the routed netlist, the scan-inserted netlist (that of the ECO's
routed layout), SPEF, the SDC of each grade and mode, and the three power reports of each grade
under ``power/160`` and ``power/136``. The integration notes give the spares that remain and the
masks that changed (section 7.1).

6.4 Rebuilding release 3.0
--------------------------

Release 3.0's RTL, testbench, constraints, flow and sign-off configurations are unchanged in
release 3.1's commit, so ``make signoff-136 signoff-160`` there builds and signs off release 3.0
as before, and its routed DEF has the MD5 digest 29b36f5207b36e9b9aac06a9c57e6ebd of run 33
(run 37). A clean checkout of 6e7c625 rebuilds it too, as in run 33. Since the scripts of
``acq_bank_h7`` came in, a clean checkout still rebuilds the routed DEFs of releases 3.0 and 3.1
with their MD5s and signs off all four configurations (run 44). Release 3.1's ECO stage takes its
netlist queries, wire trimming and routing from ``flow/eco_wires.tcl`` since commits 133ac33 and
cb3de4c, and still gives its DEF (run 52).

7 Release 4.0 (acq_bank_h7)
===========================

Release 4.0 is the derivative ``acq_bank_h7``, a second block built from the same sources. Its
function is release 3.1's at seven hypotheses, with eight SRAMs, ID 0xAC01_0007, ENABLE bits 6:0
and STEP registers up to 0x058, and it is signed off at the 136 MHz grade only (specification,
section 13). Its level and top module carry the derivative's name, so that its views can stand
beside those of ``acq_bank`` in one library. Its RTL froze at commit 52f86cf, where ``make
h7-source`` first built it, and has not changed since (run 43). Releases 3.0 and 3.1 do not
change (section 6.4).

The design of release 4.0 is commit 4040d02. Its routed DEF has the MD5 digest
4e33075fcd3700df1dc382e077ddab0a. Later commits change only documents, run records,
``runs/signoff.csv`` and, in 13f5095, the order of the last step of ``make signoff``. It was signed
off on a clean checkout of 6b0ba48 (run 49), whose build inputs are those of 4040d02.

What changed against release 3.1:

* Sources: ``make h7-source`` copies ``rtl/`` to ``build/acq_bank_h7/src/``, applies release 3.1's
  patch, renames the top and sets its hypothesis count to seven. No file of ``rtl/`` changes.
* Testbench: the hypothesis count and top come from the defines ``ACQ_HYPOTHESES`` and
  ``ACQ_TOP``, whose defaults every bench takes from ``tb/acq_bank_defaults.svh``. At six
  hypotheses every run prints the lines of the benches of 9836d4d (``make bench-lines``, review
  table D3). At seven the overflow run adds lags of four candidates, met by a nearly empty and by
  a full queue (E2).
* Floorplan (runs 41, 43 and 46): the outline of the freeze, a core of 193 rows by 6,353 sites at
  52.07% in a die of 3,102.24 x 774.90 um, by the rule of the specification, section 9. The SRAM
  of h6 stands on the queue SRAM in the spine, and the cell density is held to 45% round the west
  end of that pair. The 184 pins keep release 2.0's edges and order at positions scaled to the new
  die (``flow/pins_acq_bank_h7.txt``, held to its generator by ``make h7-pin-table``). Eight spare
  groups hold 152 cells, one beside each slice and one in the spine.
* Clock trunk (run 45): the taps stand on the trunk, and the trunk forks at the west end of the
  spine's SRAM pair into a run along each long side.
* Flow: the layout scripts of ``acq_bank`` run under the derivative's name and build its layout
  at 7.35 ns into ``build/acq_bank_h7/`` (``make h7-place``, ``h7-route``, ``h7-gds``,
  ``h7-views``). The same scripts still give ``acq_bank`` its DEFs of release 3.0 at every stage.
* Sign-off configuration: ``signoff/acq_bank_h7.toml`` includes the derivative's locked limits,
  which hold the die area to at most 2,404,000 um2 (D2), and adds goals of at most 37,400
  synthesized cells and 29.5 mW of standard-cell power at the sign-off workload. Its extra benches
  are the frame spacing bench, with its clock gate run (run 48), and the compute reset bench.
* Checks: ``make h7-checks`` runs the floorplan and scan check, the pin check, the abstract check,
  the clock report at both corners, the four-state and scan benches, the gate share, routed power
  at 136 MHz and the hold census on the derivative's layout. ``make h7-frames-bench`` and ``make
  h7-resets-bench`` run the project's own benches at seven hypotheses.

Runs 40 to 51 record the work.

7.1 Figures
-----------

The table gives the main figures of release 4.0 from its clean-checkout sign-off (run 49) beside
those of release 3.1 at 136 MHz (run 37). The synthesized cells are those of the freeze (run 40).
Release 3.1's insertion is that of release 3.0's clock tree (run 31). The clock figures marked
(own) are the project's clock report's. Power is at the typical corner with the testbench's
activity at 7.35 ns.

=======================================  ========================  ========================
Figure                                   Release 3.1, 136 MHz      Release 4.0
=======================================  ========================  ========================
Synthesized cells                        30,705                    33,860 (run 40)
Die                                      2,950.56 x 737.10 um      3,102.24 x 774.90 um
Die area                                 2,174,858 um2             2,403,926 um2
Setup slack, slow, func / shift          +1.184 / +0.576 ns        +0.598 / +0.604 ns
Hold slack, fast / slow                  +0.049 / +0.169 ns        +0.036 / +0.124 ns
Register skew, clk / hclk, slow (own)    0.293 / 0.074 ns          0.299 / 0.057 ns
Insertion at registers, slow (own)       2.101 to 2.395 ns         1.996 to 2.294 ns
Insertion at registers, fast (own)       0.908 to 1.056 ns         0.860 to 1.027 ns
SRAM clock lead, slow (own)              1.021 ns                  1.071 ns
Flip-flops behind clock gates            99.8%                     99.8%
Static IR drop                           0.092%                    0.073%
Standard cells, full load                24.647 mW                 28.088 mW
Two of six or seven, of full load        10.878 mW, 44.1%          11.149 mW, 39.7%
Idle, of full load                       1.752 mW, 7.1%            1.915 mW, 6.8%
Standard cells at the sign-off workload  24.25 mW                  27.67 mW (goal 29.5)
Hold buffers                             52                        46
Global routing, edges over capacity      4                         0
DRC, LVS, antennas, router               0, pass, 0, 0             0, pass, 0, 0
Mutants, all / control                   96.7% / 95.0%             96.7% / 95.0%
Lines, branches                          99.31% / 97.61%           99.31% / 97.61%
Throughput, latency                      32.00, 73 cycles          32.00, 73 cycles
=======================================  ========================  ========================

The sign-off runs:

=====  =====================================================  ================================
Run    Command                                                Verdict
=====  =====================================================  ================================
42     ``make h7-place h7-route h7-gds h7-views               SIGNOFF PASS, 30 checks passed;
       h7-checks`` and ``signoff run                          the clock report missed its
       signoff/acq_bank_h7.toml -j 6 --record`` at f9ebe64    insertion bound
44     ``make signoff-h7`` and ``make -k h7-checks`` from a   SIGNOFF PASS, 31 checks passed;
       clean checkout of 07dccd9                              the same insertion miss
45     ``signoff run signoff/acq_bank_h7.toml -j 6`` on the   30 checks passed, the record
       layout of 29a804c                                      failed on setup's move
49     ``make -j2 signoff SIGNOFF_ARGS=--record`` from a      SIGNOFF PASS for all five, 30 or
       clean checkout of 6b0ba48                              31 checks; exit 2 on the hand-off
                                                              race, then its tail at 13f5095
50     ``signoff run signoff/acq_bank_h7.toml --release`` on  SIGNOFF PASS, 31 checks passed,
       run 49's build                                         record 18 of 18
51     ``make -j2 signoff SIGNOFF_ARGS=--record`` from a      SIGNOFF PASS for all five, the
       clean checkout of 0c0f653                              checks and hand-off passing;
                                                              exit 0
=====  =====================================================  ================================

7.2 Closed and open
-------------------

Closed: the review of the derivative's plan (review table, section 6: D1 to D4, E1 and E2); the
testbench and model at seven hypotheses; the first synthesis (run 40), placement (run 41) and
full pass (run 42); the RTL freeze and its outline (run 43); the die limit in the locked limits
(D2); and the findings on the first full pass (review table, section 7):

* ``clk`` insertion at the slow corner is 2.294 ns against 2.5 ns (F1, run 45).
* The clock report writes both clocks at both corners before it fails on a miss (F2).
* Global routing ends with no gcell edge over capacity (F3, run 46).
* The shared logic's 25.2% of run 42 counted h6's slice. Counted correctly it is 20.1% on
  release 4.0's layout, and its growth over release 3.0 follows from the design (F4, run 47).
* Mutant survivor 8 is killed by the frame spacing bench's clock gate run (F5, run 48).
* The compute reset's entry edge is stated and checked (F6), and the documents and scripts noted
  in the first pass agree with the layout (F7 to F9).
* The hand-off folder is built (F11).
* The clean-checkout ``make signoff`` of run 49 ended with exit 2, because the derivative's checks
  and hand-off folder ran side by side and the hand-off read a power report half written (F14).
  13f5095 runs them one after the other, and a whole clean ``make signoff`` of 0c0f653 ended with
  exit 0 (run 51).

Open:

* The shared logic takes 20.1% of full load, against the plan's allowance of 17.5%, as release
  3.0's did (20.7% at 136 MHz). The specification's power limits hold.
* Mutant survivor 95 (the compute reset of ``u_cfar.threshold_busy``) survives the sign-off's
  mutant check, since the flag clears by itself inside the shortest reset and no two-state input
  shows it. The project's four-state check catches it (``make xcheck-fails``, run 48).
* Mutant survivor 28 (slice 4's fill count reset to 16 in place of 0) survives the sign-off's
  mutant check of run 49, where its proof of equivalence ended without a verdict. Run 51 set it
  aside and gave 100%. No input shows
  it, since the apply that enables a slice restarts its fill count first (run 49, section 3). With
  only CI running beside it the same check sets it aside by rule and catches 30 of 30, as in run
  48; under run 49's load its analysis left no verdict.
* Hold slack at the fast corner is +0.036 ns, the thinnest of the releases.
* The layout items of release 3.1 stay open: no metal fill, SPEF corners scaled from one
  extraction, and no OCV derate in the Liberty views' clock-to-output arcs.

7.3 Hand-off views
------------------

``make h7-handoff`` builds the views of ``acq_bank_h7`` from its layout under the derivative's
name and gathers them into ``build/acq_bank_h7/handoff/`` with ``MANIFEST.txt``, which names the
commit and each file's size and SHA-256: the GDS, the LEF abstract, Liberty at the slow and fast
corners (each written in a session of its own), the routed and scan-inserted netlists, SPEF at
both corners, the SDC of both modes at 136 MHz, and the three power reports at 136 MHz (full load,
two of seven, idle) with their summary under ``power/136``. Before it writes the folder it
compares the Liberty views with the block's own timing and checks the abstract and its pins.
``make signoff`` builds and signs off the derivative after the four configurations of releases
3.0 and 3.1 and then runs its own checks and, after them, the hand-off (``make -k h7-checks``,
then ``make h7-handoff``; 13f5095).

8 Releases 3.2 and 4.1
======================

Releases 3.2 (``acq_bank``, both grades) and 4.1 (``acq_bank_h7``) are metal-only changes of
releases 3.1 and 4.0. A fabric reset that finds a snapshot pending now holds the next transfers
for three ``hclk`` cycles, as one that finds an apply pending already did, so that the dropped
request's acknowledge can no longer complete the next SNAPSHOT with the counts of a copy edge
before its request (interface document, section 5.2, and review table F15). No other behaviour
changes. The design of both releases is commit 1bd0d7a, with the derivative's frame spacing
faults of commit c382c6b. Their routed DEFs have the MD5 digests 16f04ce07d455f16fa3d5f5c5de5209b
(3.2) and 10063fc1b2561d2719bdb7663d84adc7 (4.1). Commit cb3de4c moves the routing step of both
ECO stages, release 3.1's among them, into one procedure of ``flow/eco_wires.tcl``, and the three
ECO stages give the same DEFs after it.

What changed against releases 3.1 and 4.0:

* RTL: the patch ``eco/dropped_acknowledge/rtl.patch`` loads the hold register on apply busy or
  snapshot busy. Make applies it after release 3.1's patch to a copy under
  ``build/acq_bank_eco3/src/`` (``make eco3-source``), and to a copy of the derivative's sources
  under ``build/acq_bank_h7_eco1/src/`` (``make h7-eco1-source``).
* Layout (run 52): ``flow/eco_dropped_acknowledge.tcl`` rewires the routed DEFs of releases 3.1
  and 4.0. One spare NOR2 takes both busy bits and drives the hold term, the spare group's tie and
  the term's old input are trimmed, and the two busy nets and the NOR2's output are routed on
  Metal2 and Metal3. No cell is added, removed, resized or moved. Five nets change, and eight
  masks, Via1 to Metal5 (integration notes, section 7.2).
* Checks: two runs of the compute reset bench, ``snapshot_fabric_reset`` and
  ``apply_fabric_reset``, place a fabric reset after the request at 900 phases of the clocks
  (``make fabric-resets-bench``, ``h7-fabric-resets-bench``). They are extra benches of the three
  new configurations, and fail on releases 3.1 and 4.0 (``make fabric-resets-bench-fails``,
  ``h7-fabric-resets-bench-fails``) and in each configuration's fault ``hold_on_apply_only``. The
  ECOs' mask comparison and pictures come with them.
* Sign-off configuration: ``signoff/acq_bank_eco3.toml`` (136 MHz) and
  ``signoff/acq_bank_eco3_160.toml`` (160 MHz) with ``signoff/acq_bank_eco3.common.toml``, and
  ``signoff/acq_bank_h7_eco1.toml``, whose settings the derivative's release shares through
  ``signoff/acq_bank_h7.common.toml``. Each has a ``[frozen]`` table on its release's routed DEF
  with the top metals unchanged, and goals of 0 cells added, removed, resized and moved and at
  most 5 nets rerouted.

Runs 52 to 54 record the work.

8.1 Figures
-----------

The table gives the main figures of releases 3.2 and 4.1 from their sign-off (run 53). Power is
at the typical corner with the testbench's activity at the grade's period, and the clock figures
marked (own) are the project's clock report's.

=======================================  ======================  ======================  ======================
Figure                                   3.2, 160 MHz            3.2, 136 MHz            4.1, 136 MHz
=======================================  ======================  ======================  ======================
Synthesized cells (patched RTL)          30,950                  30,950                  33,844
Setup slack, slow, func / shift          +0.084 / +0.575 ns      +1.184 / +0.575 ns      +0.598 / +0.603 ns
Hold slack, fast / slow                  +0.049 / +0.169 ns      +0.049 / +0.169 ns      +0.036 / +0.124 ns
Register skew, clk / hclk, slow (own)    0.293 / 0.074 ns        same layout             0.299 / 0.057 ns
Static IR drop                           0.109%                  0.092%                  0.073%
Standard cells, full load                28.958 mW               24.647 mW               28.088 mW
Two of six or seven, of full load        12.760 mW, 44.1%        10.879 mW, 44.1%        11.149 mW, 39.7%
Idle, of full load                       1.992 mW, 6.9%          1.752 mW, 7.1%          1.915 mW, 6.8%
Cells added, removed, resized, moved     0, 0, 0, 0              0, 0, 0, 0              0, 0, 0, 0
Nets rerouted                            5                       5                       5
DRC, LVS, antennas, router               0, pass, 0, 0           0, pass, 0, 0           0, pass, 0, 0
Mutants, all / control                   96.7% / 95.0%           96.7% / 95.0%           100% / 95.0%
Lines, branches                          99.72% / 98.98%         99.72% / 98.98%         99.72% / 98.98%
Throughput, latency                      32.00, 73 cycles        32.00, 73 cycles        32.00, 73 cycles
=======================================  ======================  ======================  ======================

The figures are those of releases 3.1 and 4.0 within a picosecond and 10 uW, since the five
rewired nets are on ``hclk`` and toggle only with an apply or a snapshot. Synthesis of the patched
RTL, which is only the reference of equivalence, gives 245 cells more than release 3.1's for
``acq_bank`` and 16 fewer than release 4.0's for the derivative. Lines and branches rise because
the fabric reset runs reach the hold and the dropped requests. Release 3.2's survivors are 8 and
95, as release 3.1's. Release 4.1's check set the derivative's mutant 28 aside, as in run 51, and
kept survivor 95.

The runs that signed them off:

=====  =====================================================  ===============================
Run    Command                                                Verdict
=====  =====================================================  ===============================
53     ``make -j2 signoff-eco3-136 signoff-eco3-160           SIGNOFF PASS for both 3.2
       signoff-h7-eco1 SIGNOFF_ARGS=--record`` at 1bd0d7a     grades, 31 checks passed each;
                                                              4.1 failed its fault
                                                              ``tap_test_enable``
53     ``make signoff-h7-eco1 SIGNOFF_ARGS=--record`` at      SIGNOFF PASS, 31 checks passed
       c382c6b
54     ``make -j2 signoff SIGNOFF_ARGS=--record`` from a      SIGNOFF PASS for all eight, the
       clean checkout of 4932d34                              checks and hand-off passing;
                                                              exit 0
=====  =====================================================  ===============================

8.2 Closed and open
-------------------

Closed in these releases: the acknowledge of a dropped snapshot completing the next one (F15),
with a bench that fails on releases 3.1 and 4.0 at both grades and passes on releases 3.2 and
4.1; and the ports' behaviour that the documents had left open (F16).

Open:

* The items of releases 3.1 and 4.0 stay open (sections 6.2 and 7.2).
* The hold's margin at the acknowledge's synchronizer is one ``hclk`` edge at 136 MHz with
  delays (run 52, section 1). The fabric reset runs have not been run on a netlist or with delays.
* On ``acq_bank_h7`` the spare NOR2 stands about 700 um from the hold term, so the three routed
  nets are long, though their slack is large on ``hclk``.

8.3 Hand-off views
------------------

``make eco3-handoff`` and ``make h7-eco1-handoff`` gather the views and power reports of releases
3.2 and 4.1 into ``build/acq_bank_eco3/handoff/`` and ``build/acq_bank_h7_eco1/handoff/``, in the
files and folders of releases 3.1 and 4.0.

9 Releases 1.0 to 3.0 against the targets
=========================================

The table gives each target of the specification against the figures of releases 1.0 to 3.0,
from the clean-checkout sign-off of each release. Power is at the typical corner with the
testbench's activity at the grade's period. Section 6.1 gives release 3.1.

==============================  ===================  ================  ================  ================  ================  ================
Target                          Limit                Release 1.0       Release 1.1       Release 2.0       3.0, 160 MHz      3.0, 136 MHz
                                                     c4044fc, run 16   a94803c, run 20   9915652, run 26   6e7c625, run 33   6e7c625, run 33
==============================  ===================  ================  ================  ================  ================  ================
Throughput (cycles per sample)  32                   32.00             32.00             32.00             32.00             32.00
Detection latency (cycles)      84                   73                73                73                73                73
Cells (synthesized)             about 30,000, at     36,602            36,729            30,902            30,716            same netlist
                                most 60,000
Die (um)                        4:1 at 52%, at most  3,084.48 x        unchanged         2,950.56 x        release 2.0's     release 2.0's
                                2,386,000 um2        771.12                              737.10
Aspect, utilization             within 0.1%, 52%     4.000:1, 52.00%   unchanged         4.003:1, 52.03%   instances 51.6%   instances 51.6%
Setup, func / shift (ns)        0                    +0.770 / +0.363   +0.769 / +0.362   +0.762 / +0.523   +0.226 / +0.575   +1.326 / +0.575
Hold, fast / slow (ns)          0                    +0.095 / +0.342   +0.095 / +0.333   +0.124 / +0.376   +0.049 / +0.169   +0.049 / +0.169
Register skew, clk / hclk (ns)  0.35, 0.31 for 3.0   0.284 / 0.101     0.284 / 0.101     0.329 / 0.062     0.293 / 0.074     0.293 / 0.074
SRAM clock lead (ns)            at least 0.40        0.778             0.779             1.023             1.021             1.021
Flip-flops behind clock gates   at least 90%         99.8%             99.8%             99.8%             99.8%             99.8%
Standard cells, full load (mW)  32.3 from 2.0        35.844            35.847            25.492            28.958            24.647
Idle, of full load              at most 15%          5.1%, 1.829 mW    5.1%, 1.829 mW    6.8%, 1.739 mW    6.9%, 1.992 mW    7.1%, 1.752 mW
Two of six, of full load        at most 45%          42.2%, 15.110 mW  42.2%, 15.111 mW  44.0%, 11.221 mW  44.1%, 12.759 mW  44.1%, 10.878 mW
Hold buffers on scan data       528 for 2.0          1,056 (run 18)    \-                472 (run 25)      12 (run 32)       same layout
Static IR drop                  3% per rail          0.076%            0.076%            0.086%            0.109%            0.092%
DRC, LVS, antennas, router      none                 0, pass, 0, 0     0, pass, 0, 0     0, pass, 0, 0     0, pass, 0, 0     0, pass, 0, 0
Mutants, all / control          85% / 70%            93.3% / 85.0%     93.3% / 85.0%     93.3% / 85.0%     96.7% / 85.0%     96.7% / 85.0%
Lines / branches                90%                  99.3% / 98.1%     99.3% / 98.1%     99.3% / 98.0%     99.3% / 98.0%     99.3% / 98.0%
==============================  ===================  ================  ================  ================  ================  ================

Release 1.0's cell count stood open (section 1.2), release 1.1's count is that of the patched RTL,
and release 3.0's is at 6.25 ns. Releases 2.0 and 3.0 set targets of their own: at most 31,500
cells and 32.3 mW of standard-cell power at full load. The limits of release 3.0 at 160 MHz are
those at 136 MHz, with the compute clock and the crossing bounds at 6.25 ns and the latency in
cycles of the faster clock, and its register skew bound of 0.31 ns is derived for 6.25 ns. Release
3.0's mutant figures include the frame spacing bench, and its testbench alone catches 93.3% and
80.0%. In release 2.0 each of the seven gap flag mutants is killed by a bench run (``make
gap-mutants``).
