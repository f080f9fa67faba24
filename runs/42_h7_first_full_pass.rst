.. ============================================================================
.. 42_h7_first_full_pass.rst
.. Run 42: first full pass of acq_bank_h7
.. ============================================================================

=======================================
Run 42: first full pass of acq_bank_h7
=======================================

The derivative went from its placement (run 41) through the clock tree, global and detailed
routing, the final stage, GDS and views (``make h7-place h7-route h7-gds h7-views`` at commit
f9ebe64, 2 minutes 53 s on eight threads), then the project's own checks on its layout (``make
h7-checks``) and the whole sign-off (``signoff run signoff/acq_bank_h7.toml -j 6 --record``, 42
minutes beside other runs, with DRC the last to end). Its RTL, scripts and layout are those of the
freeze (run 43).

1 Sign-off
==========

The sign-off passed at the first full pass, in both modes, with DRC, LVS and the kit's extra rules::

   PASS  slack        30 of 30 items passed, 232 s
   PASS  power        4 of 4 items passed, 722 s
   PASS  ir           2 of 2 items passed, 893 s
   PASS  gatesim      24 of 24 items passed, 893 s
   PASS  mutants      2 of 2 items passed, 1508 s
   PASS  drc          3 of 3 items passed, 2457 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 37 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS acq_bank_h7: 30 passed; not applicable: frozen, rebuilt, levels, record

The configuration of this run had no die-area goal yet. The freeze added it (run 43), and the die
of 2,403,926 um2 lies under it. The figures below are the sign-off's.

===============================================  =====================================
Figure                                           Value
===============================================  =====================================
Setup, func, slow corner                         +0.478 ns (queue count into the CFAR)
Setup, shift, slow corner                        +0.434 ns (``scan_en`` into the AHB copy)
Hold, fast / slow corner                         +0.046 / +0.141 ns
Register skew / clock latency, slow (sign-off)   0.296 / 2.378 ns
Port skew, slow                                  0.159 ns (limit 0.5)
Static IR drop, VDD / VSS                        0.088% / 0.076% (limit 3%)
Standard-cell power, workload (``cell_power``)   27.59 mW (goal 29.5 mW)
Cell area, die area                              848,014 um2, 2,403,926 um2
Mutants, all / control                           96.7% / 95.0%; by the testbench alone
                                                 93.3% / 80.0%
Line and branch coverage                         99.31% / 97.61%
Throughput, latency                              32 cycles per sample, 73 cycles
===============================================  =====================================

Mutant survivors 8 (slice 1's tap gate test enable inverted, which leaves the gate open and only
rewrites zero masks and values that the accumulator never reads) and 95 (the compute reset of
``u_cfar.threshold_busy`` removed, whose flag clears by itself within 14 edges of ``lag_done``,
inside the 16-cycle minimum reset) are those of release 3.1, and change no output. The seven
uncovered branches are those of release 3.1, among them the reset arm of the applied sample that
no run can reach (review table, R39).

2 Layout
========

Global routing ends with 20 gcell edges over their adjusted capacity by 35 tracks, none short of
tracks, with the tightest area (99%) at the west end of the queue SRAM's pin edge. Release 3.0 had
4 edges. Detailed routing ends with no violation and no antenna violation. The flow's own
extraction gives::

   clk    slow  max  worst slack    0.435 ns
   clk    slow  min  worst slack    0.179 ns
   clk    fast  min  worst slack    0.048 ns
   hclk   slow  max  worst slack    2.493 ns

The clock tree has 7 trunk cells and 23 taps, and its aim of 2.443 ns at the registers is set by
h5's root gate at the east end of the spine, against 2.280 ns for release 3.0's layout. The
picture is ``doc/images/acq_bank_h7_routed.png``.

3 Project checks
================

``make h7-checks`` ran the project's own checks on the routed layout. All pass but the clock
report's insertion bound.

=================================  ========================================================
Check                              Result
=================================  ========================================================
Scan shift, 8 chains               pass, 963 to 964 flip-flops on clk, 945 on hclk, 1,220
                                   shift cycles, 0 wrong and 0 unknown bits
Four-state outputs after reset     pass on the synthesized and routed netlists, 0 unknown
Floorplan and scan (routed)        pass, 152 spare cells in 8 groups, 0 idle cells
Pin check                          pass, 184 pins as in ``flow/pins_acq_bank_h7.txt``; a
                                   moved pin is refused
Abstract                           pass
Clock report, slow corner          **miss**: clk insertion 2.232 to 2.530 ns against 2.5 ns;
                                   skew 0.298 ns (bound 0.35), SRAM lead 1.102 ns (at
                                   least 0.40); hclk 0.908 to 0.965 ns, skew 0.057 ns
Gate share                         99.80% synthesized, 99.81% routed
Hold census                        73 buffers, 824 um2, 0.08% of full-load power
Power at 136 MHz, typical corner   full 27.960 mW, two of seven 10.997 mW (39.3%, limit
                                   45%), idle 1.820 mW (6.5%, limit 15%)
=================================  ========================================================

The clock report's bounds hold at the slow corner. The report stopped at that corner's miss, so
its fast-corner figures were not written. The bound on skew is the specification's 0.35 ns, 5% of
the 7.35 ns period, since the derivative has the 136 MHz grade alone. The insertion miss of 30 ps
stands in ``signoff/pending``. Its cause is the longer trunk to h5's root gate, whose natural
depth sets the aim. The shared logic takes 7.044 mW, 25.2% of full load, against the plan's
allowance of 17.5%, as release 3.0's did (20.8%). Two of seven and idle still meet their limits.

Corrected: the power summary counted six slices, so h6's slice (1.540 mW) was taken as shared
logic. Counted correctly the shared logic is 5.504 mW, 19.7% of full load (run 47). The insertion
miss was closed in run 45.

4 Not checked here
==================

The fast-corner clock report was not written, as said above. The hand-off folder, the Liberty
views' comparison and the integration tables were not made for the derivative. No release run
(``--release``) was made.
