.. ============================================================================
.. README.rst
.. Table of the implementation runs of acq_bank
.. ============================================================================

==================================
Denholm-ACQ acquisition bank: runs
==================================

1 Runs
======

Every run that decided something has a record in this folder. The table below gives, for each, the
stage it reached and its figures. Setup is the worst slack at the slow corner and hold the worst of
the slow and fast corners, with 5% OCV and the specification's uncertainty, in the func mode.
Placement figures use ideal clocks and estimated wires, and routed figures are the sign-off
command's. Overflow is global routing overflow, and DRC the router's count.

====  ==========================  =======  ========  ========  ========  ========  =====  ===========  ============
Run   Stage reached               Commit   WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Area (um2)   Record
====  ==========================  =======  ========  ========  ========  ========  =====  ===========  ============
01    synthesis                   a40887f  -1.42     -          -         -         -      1,041,467    01_trial_synthesis.rst
02    detailed placement          a2f4605  -0.216    -0.216    -0.583    -         -      1,041,467    02_first_placement.rst
03    power estimate (netlist)    a2f4605  -         -         -         -         -      1,041,467    03_power_estimate.rst
04    RTL bench and mutants       341fa78  -         -         -         -         -      -            04_bench_mutants.rst
05    detailed route              ec4d9f3  -0.0755   -         +0.050    1 edge    0      -            05_clock_tree_and_route.rst
06    routed ECO                  ec4d9f3  +0.130    0         +0.109    1 edge    0      1,246,954    06_routed_eco.rst
07    power, routed               ec4d9f3  -         -         -         -         -      -            07_routed_power.rst
08    sign-off, clean checkout    4a12659  +0.130    0         +0.109    -         0      1,246,954    08_release_signoff.rst
09    sign-off, recorded          b903d8c  +0.130    0         +0.109    -         -      1,246,954    09_signoff_recorded.rst
10    RTL bench, factor queue     e9c7daf  -         -         -         -         -      -            10_cfar_factor_queue.rst
11    routed ECO, exact outline   81beebf  +0.528    0         +0.115    2 edges   0      1,255,605    11_exact_outline.rst
12    clock tree, trunk trial     81beebf  +0.29     0         +0.10     -         -      -            12_clock_distribution.rst
13    routed, trunk trial 2       1f6d927  +0.363    0         +0.095    1 edge    0      1,254,524    13_clock_trunk_kept_subtrees.rst
14    hand-off views              cea46e3  -         -         -         -         -      -            14_handoff_views.rst
15    sign-off, balanced tree     cea46e3  -         -         -         -         -      1,255,605    15_signoff_exact_outline.rst
16    sign-off, clean checkout    c4044fc  +0.363    0         +0.095    -         0      1,254,524    16_signoff_pass.rst
17    release run                 c4044fc  +0.363    0         +0.095    -         0      1,254,524    17_release_run.rst
18    hold buffer census          f018f6e  -         -         -         -         -      1,254,524    18_hold_buffers.rst
19    ECO 1, gap flag, routed     383d26a  +0.362    0         +0.095    -         0      1,254,782    19_eco_gap_flag.rst
20    sign-off, release and ECO   a94803c  +0.362    0         +0.095    -         0      1,254,782    20_signoff_both.rst
21    release run, ECO 1          a94803c  +0.362    0         +0.095    -         0      1,254,782    21_release_eco1.rst
22    unit census, release 1.1    849180a  -1.50     -         -         -         -      1,029,885    22_census_by_unit.rst
23    RTL recovery, bench, trace  1fcefd8  -0.93     -         -         -         -      941,999      23_recovery_steps.rst
24    routed, release 2.0 freeze  9915652  +0.523    0         +0.124    5 edges   0      1,139,990    24_freeze_and_layout.rst
25    hold census, release 2.0    9949a98  -         -         -         -         -      1,139,990    25_hold_census.rst
26    sign-off, clean checkout    9915652  +0.523    0         +0.124    -         0      1,139,990    26_signoff_clean.rst
27    release run, release 2.0    15e24bf  +0.523    0         +0.124    -         0      1,139,990    27_release_run.rst
28    sign-off, clean, again      aca110b  +0.523    0         +0.124    -         0      1,139,990    28_signoff_clean_again.rst
29    routed, 2.0 RTL at 6.25 ns  fff9453  +0.244    0         +0.135    -         0      948,060      29_trial_160.rst
30    synthesis, staging words    767a8f3  -         -         -         -         -      933,881      30_staging_words.rst
31    routed, release 3.0 freeze  6e7c625  +0.226    0         +0.049    4 edges   0      1,116,437    31_freeze_and_layout.rst
32    hold census, 160 MHz        d970ff1  +0.226    0         +0.049    7 edges   0      1,116,437    32_hold_census.rst
33    sign-off, clean, both       6e7c625  +0.226    0         +0.049    -         0      1,116,437    33_signoff_both_grades.rst
34    release runs, both grades   4ad8932  +0.226    0         +0.049    -         0      1,116,437    34_release_runs.rst
35    ECO 2, metal only, routed   d744793  +0.084    0         +0.049    -         0      1,116,437    35_eco_held_copies.rst
36    CI time                     aea89e6  -         -         -         -         -      -            36_ci_time.rst
37    sign-off, clean, 3.0 + 3.1  e77a057  +0.084    0         +0.049    -         0      1,116,437    37_signoff_eco2.rst
38    release runs, 3.1           e2c3274  +0.084    0         +0.049    -         0      1,116,437    38_release_eco2.rst
39    density check, 3.1          c1886a2  -         -         -         -         -      -            39_density_check.rst
40    synthesis, acq_bank_h7      52f86cf  -1.19     -101.0    -         -         -      1,158,469    40_h7_first_synthesis.rst
41    placement, acq_bank_h7      f9ebe64  +0.536    0         -         -         -      1,158,469    41_h7_first_placement.rst
42    sign-off, h7 first pass     f9ebe64  +0.434    0         +0.046    20 edges  0      1,251,927    42_h7_first_full_pass.rst
43    RTL freeze, acq_bank_h7     52f86cf  -         -         -         -         -      1,158,469    43_h7_rtl_freeze.rst
44    sign-off, clean, all five   07dccd9  +0.434    0         +0.046    -         0      1,251,927    44_signoff_clean_h7.rst
45    sign-off, h7 trunk fork     29a804c  +0.598    0         +0.036    0 edges   0      1,243,839    45_h7_clock_trunk.rst
46    global route, h7 trials     0ce433b  -         -         -         0 edges   0      -            46_h7_pair_congestion.rst
47    power by unit, both blocks  08c4c91  -         -         -         -         -      -            47_power_by_unit.rst
48    RTL benches, h7 mutants     a3a5714  -         -         -         -         -      -            48_h7_mutant_tests.rst
49    sign-off, clean, all five   6b0ba48  +0.598    0         +0.036    -         0      1,243,839    49_signoff_clean_h7_release.rst
50    release run, acq_bank_h7    6b0ba48  +0.598    0         +0.036    -         0      1,243,839    50_release_h7.rst
51    sign-off, clean, exit 0     0c0f653  +0.598    0         +0.036    -         0      1,243,839    51_signoff_clean_exit.rst
52    ECO 3, h7 ECO 1, routed     1bd0d7a  +0.084    0         +0.049    -         0      1,116,437    52_eco_dropped_acknowledge.rst
53    sign-off, 3.2 and 4.1       c382c6b  +0.598    0         +0.036    -         0      1,243,839    53_signoff_eco3_h7_eco1.rst
54    sign-off, clean, all eight  4932d34  +0.598    0         +0.036    -         0      1,243,839    54_signoff_clean_eight.rst
====  ==========================  =======  ========  ========  ========  ========  =====  ===========  ============

The synthesis slack of run 01 is the synthesis tool's own estimate with ideal clocks and wires by
fan-out, before any repair. Area is standard cells plus the seven SRAMs, from the synthesized netlist.

2 RTL freeze
============

The RTL was frozen at commit bf4611b, after the CFAR's compare was split over two cycles (run 02's
only setup miss). Its synthesis gives 36,602 synth_cells, 35,197 logic_cells and 1,029,561 um2 with
the seven SRAMs, and 1,144,085 um2 of instances with scan flip-flops. At 52% utilization as a 4:1
rectangle that was first a core of 2,978.88 x 744.66 um in a die of 3,019.20 x 790.02 um, used
from commit 4a12659 by runs 05 to 09. Only that core was 4:1, and from commit 91ff0aa on (run 11)
the die is exactly 4:1, 3,084.48 x 771.12 um, around a core of 3,031.68 x 725.76 um at 52.00%
(specification, section 9). An RTL change after the freeze needs a reason from a report, a review or a failing test.

3 RTL freeze of release 2.0
===========================

The RTL of release 2.0 was frozen at commit 9915652, after the recovery of run 23. Its synthesis
gives 30,902 synth_cells, 29,962 logic_cells and 941,999 um2 with the seven SRAMs, and 1,043,027
um2 of instances with scan flip-flops. The outline is a core of 2,897.76 x 691.74 um (183 rows by
6,037 sites, 52.03%) in a die of 2,950.56 x 737.10 um (4.003:1), found by ``scripts/outline.py``
(specification, section 9). Runs 01 to 21 used the outline of release 1.0. Runs 22 and 23 are RTL
and synthesis runs, whose WNS is the synthesis estimate.

4 RTL freeze of release 3.0
===========================

The RTL of release 3.0 was frozen at commit 767a8f3, after the staging change of run 30, and is
unchanged at the design commit 6e7c625. Its synthesis at 6.25 ns gives 30,716 synth_cells, 29,896
logic_cells and 933,881 um2 with the seven SRAMs, and 1,034,874 um2 of instances with scan
flip-flops, which fill release 2.0's frozen core to 51.6%. The outline and the pins are release
2.0's and were not derived again (run 31). Runs 29 to 34 build the layout at 6.25 ns. Run 29's
figures are the sign-off command's for the func mode of the 160 MHz grade, whose shift mode
failed there (run 29, section 2), and run 30 is a synthesis run. From run 31 on, the figures are
those of the 160 MHz grade, and the 136 MHz grade's setup is +1.326 ns on the same layout.

5 Release 3.1
=============

Release 3.1 has no RTL freeze of its own. Its RTL is release 3.0's with the patch
``eco/held_copies/rtl.patch`` applied to a copy, whose synthesis at 6.25 ns gives 30,705
synth_cells and serves only as the reference of equivalence. Its layout is release 3.0's routed
database changed in metal (run 35). From run 35 on the figures are those of 3.1's 160 MHz grade;
its 136 MHz grade's setup is +1.184 ns on the same layout. Run 39 is the sign-off's DRC check
with the kit's density rules on release 3.1's GDS, whose figures the integration notes give.

6 RTL freeze of acq_bank_h7
===========================

The derivative with seven hypotheses froze at commit 52f86cf, the first build of its sources, and
its synthesis is that of run 40: 33,860 synth_cells at 7.35 ns, 1,046,661 um2 with the eight SRAMs,
and 1,158,469 um2 of instances with scan flip-flops. The outline is a core of 3,049.44 x 729.54 um
(193 rows by 6,353 sites, 52.07%) in a die of 3,102.24 x 774.90 um (4.003:1), found by
``scripts/outline.py`` with the side insets held (specification, section 13.8). Runs 40 to 44 are
those of ``acq_bank_h7`` at its 136 MHz grade, whose layout is built at 7.35 ns. Their figures are
its own, not those of ``acq_bank``.
