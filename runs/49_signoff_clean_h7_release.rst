.. ============================================================================
.. 49_signoff_clean_h7_release.rst
.. Run 49: sign-off of releases 3.0, 3.1 and 4.0 from a clean checkout
.. ============================================================================

======================================================================
Run 49: sign-off of releases 3.0, 3.1 and 4.0 from a clean checkout
======================================================================

A fresh clone of commit 6b0ba48, with an empty build folder, ran::

   make -j2 signoff SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record

Commit 6b0ba48 differs from 4040d02, the design of release 4.0, only in documents and run records
(README, release and integration notes, the integration tables of the derivative, run 45 and the
runs table). The run built release 3.0's layout at 6.25 ns with its views, hand-off folder and
checks, release 3.1's ECO on that routed database with its views and checks, and
``acq_bank_h7``'s layout at 7.35 ns with its views and benches, and signed off the five
configurations two at a time, each writing its figures to ``runs/signoff.csv``. It then ran the
derivative's own checks and hand-off folder (``make -k h7-checks h7-handoff``). It started at
11:42 and ended at 15:54 (252 minutes), with the release run of run 50 beside it for its last
41 minutes.

A first attempt, on a clean clone of 4040d02 in an earlier session, ended with that session after
the derivative's and release 3.1's 136 MHz sign-offs had passed. Its build was lost with the
machine, so none of its results count here.

1 The layouts
=============

All three routed DEFs came out with the MD5 digests of their releases::

   29b36f5207b36e9b9aac06a9c57e6ebd  build/acq_bank/final.def        (release 3.0)
   b38708fc739d831da6174138f6386e48  build/acq_bank_eco2/final.def   (release 3.1)
   4e33075fcd3700df1dc382e077ddab0a  build/acq_bank_h7/final.def     (release 4.0, as run 45)

2 Sign-off
==========

All five configurations passed, with the kit's extra DRC rules::

   SIGNOFF PASS acq_bank_h7: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS acq_bank_eco2: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS acq_bank_eco2-160: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS acq_bank: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS acq_bank-160: 30 passed; not applicable: frozen, rebuilt, levels, record

The record check is not applicable in a recording run, which writes the figures instead of
comparing them. Only the derivative's rows of ``runs/signoff.csv`` changed, to the figures of the
layout of run 45 (setup +0.598 ns against +0.434, hold +0.036 against +0.046 ns, standard-cell
power 27.67 against 27.59 mW, wire 2,650,681 against 2,608,540 um, cell area 839,926 against
848,014 um2). The 16 rows of each of the other four configurations came out unchanged.

Excerpts of the derivative's report (``build/signoff/acq_bank_h7/report.json``)::

   slack   setup/func/slow_1p08V_125C   0.5978 ns (at least 0), u_det_queue.held_count[5]$_SDFF_PP0_/Q
                                        to u_cfar.record_upper[8]$_DFF_P_/D
   slack   hold/func/slow_1p08V_125C    0.12357 ns (at least 0), s_axis_tdata[5] to
                                        u_sample_in.sample_data[5]$_DFF_P_/D
   routing opens                        0 of 44529 signal nets open
   routing rules                        0 violations
   antenna nets                         0 nets break an antenna rule
   lvs     top/acq_bank_h7              compared 124875 instances, 44675 nets and 186 ports
   ir      drop/VDD                     0.07275 % (at most 3), 0.873 mV
   clocks  port_skew/func/slow/clk      0.11106 ns (at most 0.5); 0 of 153 port registers over
   goals   die_area_um2                 2.4039e+06 (at most 2.404e+06)
   goals   cell_power_mw                27.672 (at most 29.5)
   equiv   registers                    7713 of 7713 registers' next states proved equal to the
                                        synthesised netlist
   mutants all                          96.667 % (at least 85), 29 of 30 caught (1 others proved
                                        equivalent)
   mutants control                      95 % (at least 70), 19 of 20 caught (2 others proved
                                        equivalent, 1 set aside)
   coverage lines                       99.309 % (at least 90), 719 of 724 covered
   coverage branches                    97.611 % (at least 90), 286 of 293 covered

The table gives the main figures of each configuration. Setup is at the slow corner, and power
is the sign-off's standard-cell power at its workload.

========================  ===============  ===============  ===============  ===============  ===============
Figure                    3.0, 160 MHz     3.0, 136 MHz     3.1, 160 MHz     3.1, 136 MHz     4.0, 136 MHz
========================  ===============  ===============  ===============  ===============  ===============
Setup, func / shift (ns)  +0.226 / +0.576  +1.326 / +0.576  +0.084 / +0.576  +1.184 / +0.576  +0.598 / +0.604
Hold, fast / slow (ns)    +0.049 / +0.169  +0.049 / +0.169  +0.049 / +0.169  +0.049 / +0.169  +0.036 / +0.124
clk skew, sign-off (ns)   0.288            0.288            0.288            0.288            0.296
Static IR drop            0.109%           0.092%           0.109%           0.092%           0.073%
Cell power (mW)           28.45            24.25            28.45            24.25            27.67
DRC, LVS, antennas        0, pass, 0       0, pass, 0       0, pass, 0       0, pass, 0       0, pass, 0
Mutants, all / control    96.7 / 85.0%     96.7 / 85.0%     96.7 / 95.0%     96.7 / 95.0%     96.7 / 95.0%
Lines, branches (%)       99.31 / 97.95    99.31 / 97.95    99.31 / 97.61    99.31 / 97.61    99.31 / 97.61
========================  ===============  ===============  ===============  ===============  ===============

Releases 3.0 and 3.1 give the figures of run 37 again. Release 3.0's survivors are 8, 95, 108 and
110, and release 3.1's 8 and 95, as in run 37.

3 Mutant survivor 28 of acq_bank_h7
===================================

The derivative's draw has two survivors: 95, of run 48 (section 3 there), and 28, which no earlier
run of the derivative listed::

   survivor 28 (all): acq_filter_slice.sv:154: bit 4 of a constant inverted in 'if (rst) begin',
   in the logic of g_slice[4].u_slice.fill_count (Yosys's $mux, pin B, bit 4 of 9)

The sign-off's proof that a mutant changes no output left an empty log for mutant 28
(``mutants/proofs/proof28.log``) in this run and in run 50, each with another sign-off running
beside it, so the mutant counts as a survivor. A probe after the run, on a fresh clone of 05f016e
with another build folder and only CI running beside it, repeated the check alone::

   signoff run signoff/acq_bank_h7.toml --only mutants -j 4 --out build/signoff/h7_mut_probe
   note: all: set aside by rule, without proof, and redrawn: 28. Each changes only a RAM's idle
   pins, unused reads or order of words, or scan mode
   PASS  mutants      2 of 2 items passed, 500 s

It drew the same 30 mutants with the same changes, set mutant 28 aside and drew mutant 31 in its
place, which the benches catch (``pipeline_busy`` of slice 4 stuck), so it gave 100% (30 of 30)
and 95.0%, as run 48 did. Its proof log there holds a verdict. On the same inputs, then, the
mutant's verdict depends on whether the sign-off's analysis of it ends within its limit, which it
did not under the load of runs 49 and 50. The figure recorded for release 4.0 is run 49's, 96.7%.

The mutant resets slice 4's fill count to 16 in place of 0, so that, left alone, the slice would
call itself filled after 494 frames in place of 510. No input that the specification allows can
show it:

* ``fill_count`` is read only through ``start_fill``, which is 0 whenever ``restart`` is high, and
  through ``filled``, which sets ``frame_valid`` only together with the slice's ``enable``.
* The derotator resets ``enable`` to 0 and loads it only on an apply. An apply that sets a
  hypothesis's enable from 0 to 1 changes it, so ``restart`` for that slice is high in the cycle
  after the apply edge, and the slice's root and frame gates are open on the next edge (their
  enables hold ``restart``). That edge writes ``fill_count`` from ``start_fill = 0``, with or
  without a frame start.
* Each compute reset sets ``enable`` to 0 again, so every enabled frame after a reset follows a
  restart, and the mutant's reset value is overwritten before any frame of the enabled slice.

The mutant ran through every run of the testbench and of both extra benches, with slice 4 enabled
in the full-load run and in the partial run (h = 1 and 4), and through the compute reset bench's
resets of 3, 5, 12 and 20 cycles after its first reset of 24, and none failed. It stays a survivor
of the sign-off, listed in the README and the release notes.

4 The derivative's checks and hand-off
======================================

The last step of ``make signoff`` ran ``make -k h7-checks h7-handoff``, and the run ended with
exit 2 there::

   handoff: missing or empty: build/acq_bank_h7/power_routed/partial.power.rpt
   make[2]: *** [Makefile:611: handoff] Error 1
   make[1]: *** [Makefile:1330: h7-handoff] Error 2
   make: *** [Makefile:729: signoff] Error 2

Each of the two targets calls a make of its own for the derivative's layout, and ``make -j2`` ran
them side by side. Both built the routed power reports (the log prints the power summary twice),
and the hand-off read a report that the other make was writing. Commit 13f5095 runs the checks and
then the hand-off, each even where the other fails, and makes the ECO's hand-off wait for its
checks, whose make builds the same reports. In this run the ECO's two makes did not meet (one
power summary each).

In the same build, checked out at 13f5095 with the derivative's power and hand-off folders
removed, the fixed step ran as ``make signoff`` now runs it::

   status=0; make -j2 -k h7-checks || status=1; make -j2 h7-handoff || status=1

It ended with status 0 in 15 minutes. The derivative's own checks gave the figures of run 45:

* Pin table from its generator and the pin check: ``pin_table: PASS 184 signal pins as in
  flow/pins_acq_bank_h7.txt``, and the check fails on a copy with ``ahb_haddr[0]`` moved by
  0.42 um (``check-pins-fails``).
* Floorplan, scan and idle-cell check on the routed layout: ``check_floorplan: all passed``.
* Abstract check: ``check_abstract: all passed`` (184 signal pins and 81 supply shapes free of
  obstructions, every layer covered, antenna values present).
* Clock report at 7.35 ns, both corners, ``clock_report: all passed`` for each: ``clk``
  insertion 1.996 to 2.294 ns, skew 0.299 ns and SRAM lead 1.071 ns at the slow corner, 0.860 to
  1.027 ns, 0.168 ns and 0.417 ns at the fast one; ``hclk`` 0.933 to 0.990 ns (skew 0.057 ns) and
  0.386 to 0.419 ns (0.032 ns).
* Four-state check on the RTL and the synthesized netlist: ``xcheck: PASS``, 0 unknown values,
  control registers checked on 2,529 ``clk`` edges.
* Scan shift through every chain of the routed netlist: ``scan: PASS, 8 chains, 1220 shift
  cycles of 40 ns`` (chains of 963, 964 and 945 flip-flops).
* Gate share: 99.80% of the synthesized netlist's flip-flops and 99.81% of the routed one's.
* Routed power at 136 MHz, typical corner: 28.088 mW at full load, 11.149 mW (39.7%) for two of
  seven and 1.915 mW (6.8%) idle, all three benches passing; shared logic 5.637 mW, 20.1%; clock
  tree cells 4.516 mW.
* Hold census: ``hold_census: 46 buffers, 469.93 um2, 0.0156 mW of 28.0877 mW``.

The hand-off compared the Liberty views with the block's own timing at both corners (the
largest difference with the OCV derate is 2.1 ps at the slow corner, ``ahb_haddr[8]`` setup),
checked the abstract's cell and pins and the abstract again, and wrote
``build/acq_bank_h7/handoff/MANIFEST.txt``::

   Commit  13f50952e7693f62f84e37bb077bc8017034b6e7
   Tree    dirty, 1 paths changed or untracked
   acq_bank_h7.gds                 55180808  5cac08fc...d69d85  build/acq_bank_h7/final.gds
   acq_bank_h7.lef                    90376  aee1ed1c...174eb7  build/acq_bank_h7/views/acq_bank_h7.lef
   power/136/summary.txt               2238  54d1eb9c...cdb22   build/acq_bank_h7/power_routed/summary.txt

The path that makes the tree dirty is ``runs/signoff.csv``, which the recording run renewed and a
later commit adds. The folder holds 14 files: the GDS, LEF, both Liberty views, both netlists, both
SPEF files, the SDC of both modes and the three power reports with their summary.

5 CI
====

``.ci/run`` on a fresh clone of 13f5095 with an empty HOME passed in 808 s, the equivalence proof
taking 223 s in its first attempt, within the aim of 20 minutes. An attempt before it ran the job
with the whole environment emptied, which also removed ``FLOW_HOME``, and stopped at the
derivative's synthesis (``can't read "::env(FLOW_HOME)"``); that is not the environment in which
CI runs, and the run is not counted.

6 Not done or not checked
=========================

* A whole ``make signoff`` from a clean checkout of 13f5095 has not been run: it takes about four
  hours, and only its last step changed, which ran here on this build (section 4).
* The kit's density deck was not run in this run: ``make h7-density`` gives its figures on the
  same GDS (integration notes, section 9), where the block fails the global minimum densities for
  want of fill, as release 3.1 did in run 39.
* The equivalence proof for mutant 28 was not repeated outside the sign-off, since its netlist
  is not kept; the probe of section 3 ran the sign-off's whole mutant check once more.
* The derivative's power at 160 MHz was not measured: it has one grade, 136 MHz.
