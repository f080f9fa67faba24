.. ============================================================================
.. 22_census_by_unit.rst
.. Run 22: cells and power of release 1.1 by unit
.. ============================================================================

==============================================
Run 22: cells and power of release 1.1 by unit
==============================================

Release 2.0 starts from the RTL of commit 849180a, which holds release 1.1's function with the gap
flag folded in. Its flat synthesis gives 36,729 cells, 22% over the requirements' 30,000. This run
finds where those cells and the power go, by unit, as the input to the recovery of runs 23 and 24.

1 Cells by unit
===============

The census synthesis is the release synthesis with every module kept apart.
``scripts/unit_census.py`` then counts the leaf cells under each unit instance of the top, with
flip-flops, clock gates, buffers and area from the slow-corner Liberty. Kept borders cost cells,
so the census total of 38,314 exceeds the flat count by 1,585. ``make census`` runs both steps
(``tools/README.rst`` names the synthesis command). The table gives the census at 849180a, at
7.35 ns.

=========================  ===============  ======  =====  =======  ==================
Unit                       Cells            Flops   Gates  Buffers  Area (um2)
=========================  ===============  ======  =====  =======  ==================
Filter slice (each of 6)   3,868 to 3,899   730     83     156-164  66,775 to 67,017
CFAR detector              4,703            718     52     174      73,440
AHB-Lite registers         2,455            912     92     172      61,862
Derotator                  2,321            365     12     55       37,130
Code store                 2,219            643     8      244      47,030
Estimator (with divider)   1,216            274     41     39       23,229
Configuration crossing     773              309     9      28       19,539
Detection queue            548              142     4      57       10,080
Frame sequencer            498              119     11     21       9,483
Other, top level           304              17      2      186      2,959
Total                      38,314           7,879   729    1,935    686,072
=========================  ===============  ======  =====  =======  ==================

The six slices hold 61% of the cells. In a slice, 730 flip-flops split into the four staging words
(256), the SRAM read register (64), the tap operands (34), the product and partial-sum stages of
the adder tree (96 and 32), the tap sums, accumulators and squares (96), and the power, noise and
lag outputs (about 150). Of its 2,900 logic cells, the two 64-bit 4:1 staging-word selectors take
about 450 and the two squarers about 300 each, found by removing each in a trial synthesis.

2 Power by unit
===============

The routed standard-cell power of run 20 (release 1.1 layout, typical corner, testbench activity)
splits by unit as below. Cells whose names do not carry their unit are given the unit of most of
their neighbours (``scripts/power_summary.py``), and the figures include each unit's share of the
clock tree.

=========================  ============  ===================
Unit                       Full (mW)     Two of six (mW)
=========================  ============  ===================
Filter slice (each)        4.88 to 5.17  4.75 to 4.81 active,
                                         0.12 to 0.33 off
Code store                 2.540         1.819
CFAR detector              1.292         1.196
Frame sequencer            0.644         0.643
Derotator                  0.444         0.235
AHB-Lite registers         0.293         0.293
Configuration crossing     0.265         0.201
Other units, trunk         0.374         0.358
Total                      35.847        15.111
=========================  ============  ===================

The slices take 83% of full-load power, and in them the adder tree's pipeline stages are clocked
in every tap cycle, 32 of 32. The shared logic takes 5.85 mW at full load, 16.3%. Two of six pays
the shared logic in full, so every milliwatt taken out of the slices alone raises the two-of-six
share, which stood at 42.2% against the limit of 45%.

3 Where the recovery can come from
==================================

The synthesis at 849180a gives 28.94 mW of standard cells at full load and 38.6% at two of six
(``make power``, without clock tree or wires). The plan's three places, with the figures above:

* Filter slices: the adder tree's two pipeline stages, which the 7.35 ns clock no longer needs, and
  the two squarers, of which one would do, since a lag needs one squared magnitude every 32 cycles.
* CFAR detector: the threshold registers, five record shifters and eleven split compares on the
  slice inputs, of which most are idle for 24 of every 32 cycles.
* Derotator: one 24-bit phase adder per hypothesis, although only one hypothesis is stepped a cycle.

The census also shows the code store's 32-bit word-pair selector and the synchronous clears of
wide configuration copies (512 code bits, 144 step bits), each an AND gate per bit.
