.. ============================================================================
.. 26_signoff_clean.rst
.. Run 26: sign-off of release 2.0 from a clean checkout
.. ============================================================================

=====================================================
Run 26: sign-off of release 2.0 from a clean checkout
=====================================================

A fresh clone of commit 9915652 with an empty build folder ran::

   make -j2 signoff SIGNOFF_ARGS=--record

which synthesized the frozen RTL, laid it out to GDS, built the hand-off views and folder, ran the
project's own checks on the routed layout and the gap flag mutants, and then the whole sign-off
with ``--record``, which wrote the figures of this layout to ``runs/signoff.csv``. The run took
54 minutes 48 seconds, 41 of them in the DRC deck with the kit's extra rules. The final DEF has the
MD5 digest 4505e14aa2af4c5f094e0f656eb36da3, and the hand-off manifest names commit 9915652 with a
clean tree. The verdict::

   PASS  size         2 of 2 items passed, 8 s
   PASS  slack        30 of 30 items passed, 122 s
   PASS  power        4 of 4 items passed, 370 s
   PASS  equiv        6 of 6 items passed, 371 s
   PASS  gatesim      24 of 24 items passed, 526 s
   PASS  lvs          10 of 10 items passed, 563 s
   PASS  rtl          7 of 7 items passed, 682 s
   PASS  mutants      2 of 2 items passed, 874 s
   PASS  drc          3 of 3 items passed, 2452 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS acq_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check does not compare in a recording run. Run 27 compares the committed figures on the
same build.

1 Figures
=========

The table gives the sign-off figures of this run beside those of release 1.1 (run 20).

=======================================  ======================  ======================
Figure                                   Release 1.1             Release 2.0
=======================================  ======================  ======================
synth_cells, logic_cells                 36,729, 35,354          30,902, 29,962
Flip-flops                               7,879                   6,949
Placed cells (without fill)              49,021                  41,549
Cell area, wire length                   901,358 um2, 2,606,632  786,566 um2, 2,508,910
                                         um                      um
Die, core                                3,084.48 x 771.12 um,   2,950.56 x 737.10 um,
                                         52.00%                  52.03%
Setup slack, slow, func / shift          +0.769 / +0.362 ns      +0.762 / +0.523 ns
Hold slack, fast / slow                  +0.095 / +0.333 ns      +0.124 / +0.376 ns
Clock latency, skew, slew                2.288 ns, 0.300 ns,     2.245 ns, 0.327 ns,
                                         94 ps                   54 ps
Static IR drop                           0.076%                  0.086% (1.04 mV)
Power at the sign-off workload, all      64.65 mW                55.27 mW
Standard cells at that workload          34.50 mW                25.12 mW (goal 31.05)
DRC, LVS, antennas, router               0, pass, 0, 0           0, pass, 0, 0
Mutants, all / control                   93.3% / 85.0%           93.3% / 85.0%
Lines, branches                          99.33% / 98.05%         99.31% / 97.95%
RTL against netlist, random points       251 of 25,720           353 of 22,924
=======================================  ======================  ======================

The rtl check proves the netlist against the RTL but for 353 of 22,924 compare points, which rest
on 20,000 random cycles. They are bits of the slices' ``lag_power`` and its neighbours, whose cones
now hold the shared squarer and the one-sum tree. The equiv check proves the routed netlist equal to
the synthesized one in full.

2 Own checks on the routed layout
=================================

The project's checks ran in the same build, all passing:

=============================  ==============================================================
Check                          Result
=============================  ==============================================================
Floorplan, scan and idle       ``check_floorplan: all passed`` (aspect 4.003:1, 52.03%, 0
cells (``check-routed``)       cells that drive nothing, scan_en tree, gate test enables)
Scan shift (``scan-sim``)      ``scan: PASS, 8 chains, 1176 shift cycles of 40 ns``, 0 wrong,
                               0 unknown
Four-state outputs             ``xcheck: PASS`` on the RTL and the synthesized netlist, 0
(``xcheck``)                   unknown outputs in 1,002 clk and 486 hclk cycles
Clock report                   ``clock_report: all passed`` at both corners: clk skew 0.329 /
                               0.111 ns, SRAM lead 1.023 / 0.414 ns
Gate share                     ``gate_share: PASS, at least 90% on every netlist`` (99.8%)
Routed power                   25.492 mW full load, 44.0% two of six, 6.8% idle
(``power-routed``)
Abstract (``check-abstract``)  ``check_abstract: all passed``
Gap flag mutants               ``run_mutants: PASS, every mutant killed`` (7 of 7), compiled
                               with Verilator at 9915652; from aca110b the script compiles
                               with the team's simulator and passes again
Metal density (``density``)    7 layers under their minimum, none over a maximum
Hold census                    999 buffers, 472 on scan data (run 25)
View comparison                Liberty arcs within 1.4 ps of the block's timing with the 5%
(``compare-views``)            OCV derate, up to 0.154 ns apart without it
=============================  ==============================================================

The routed power splits as below; the shared logic takes 20.1% of full load, over the plan's
allowance of 17.5%, which the power summary reports as FAIL and which is not a limit of the
specification.

==================  ========  ========  ========
Part                Full      Two of    Idle
                    (mW)      six (mW)  (mW)
==================  ========  ========  ========
Slices (6)          20.360    7.128     \-
Code store          2.169     1.588     \-
CFAR detector       1.200     0.936     \-
Other shared units  1.763     1.569     \-
Total               25.492    11.221    1.739
==================  ========  ========  ========

3 Mutant survivors
==================

The sign-off's mutant draw leaves five survivors, as release 1.1 did. Three are release 1.1's (run
04): the test enable of a slice's tap gate inverted, the CFAR threshold sequencer's reset removed,
and the snapshot copy strobe's reset value set to 1. The other two hold terms of a slice's root
gate enable, ``pipeline_busy``, at 0, in slices 4 and 1. They stand where release 1.1's survivor on
the product stage's busy term stood: inside a frame, the root gate stays open through
``frame_running`` and the lag-valid or enable terms while any pipeline stage is busy, so the
remaining terms keep the enable unchanged. None changes an output, and the testbench is locked, so
no run was added for them.
