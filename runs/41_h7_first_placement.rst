.. ============================================================================
.. 41_h7_first_placement.rst
.. Run 41: first placement of acq_bank_h7
.. ============================================================================

=======================================
Run 41: first placement of acq_bank_h7
=======================================

The layout scripts of ``acq_bank`` took the derivative under its own name (``FLOW_DESIGN``), with
its outline of run 40, its pin table and one SRAM more in the spine. They find the SRAMs, slices,
clock gates and spine units by query and take the hypothesis count from the number of slice SRAMs.
``make h7-place`` ran floorplan, scan swap, power grid, global placement, scan stitching, spare
cells and detailed placement at commit f9ebe64 in about a minute on eight threads, and ``make
h7-timing`` gave the placed timing. The same scripts still give ``acq_bank`` its DEFs of release
3.0 at every stage (floorplan 9a99b7cf, placed 7f953bfc, routed 6e7a68b1, final 29b36f52), rebuilt
from its netlist, and release 3.1's ECO still gives b38708fc.

1 Floorplan
===========

The floorplan stage prints::

   outline: instances 1158469 um2, core 3049.44 x 729.54 um, 193 rows, 52.1% filled

The north row holds h0 to h2 at R0 and the south row h3 to h5 at MX, in release 3.0's columns. The
SRAM of h6 stands at MX on the queue SRAM (R0), both at x = 1,855.68 um, the pair centred on the
core's height, so h6's pins face north into its tree band and the queue's face south. The sample
gap of the north edge runs from 810.9 to 1,158.7 um, west of both. Eight spare groups of 19 cells
stand one beside each slice and one in the spine. The 184 pins stand on their release 2.0 edges and
in its order, scaled from release 2.0's die to this one and snapped to the tracks
(``flow/pins_acq_bank_h7.txt``, which ``make h7-pin-table`` holds to its generator). The floorplan
check passes every item, among them::

   PASS  aspect               die 3102.24 x 774.90 um, 4.003:1
   PASS  frozen_utilization   52.07 % of the core, target 52 %
   PASS  utilization          54.5 % of the core, target 52 % within 3
   PASS  sram_place           g_slice\[6\].u_slice.u_sram.u_macro MX at (1855.68 396.90)
   PASS  sram_place           u_det_queue.u_sram.u_macro R0 at (1855.68 309.96)
   PASS  sram_rows            north h0 1 2, south h3 4 5, spine 2 with slices {6}, 7 slices
   PASS  sample_gap_clear     0 spine SRAMs below the sample gap 810.9 to 1158.7 um
   PASS  chain_cover          7692 of 7692 flip-flops in chains, 16 spare flip-flops outside

``make h7-check-floorplan-fails`` shows the check refusing h6's SRAM turned upright, beside the
checks that ``acq_bank``'s fails target already makes. The picture is
``doc/images/acq_bank_h7_placed.png``.

2 Placed timing
===============

The placed timing is taken at the slow corner with the scan flip-flops and clock gates in place,
5% OCV, the specification's uncertainty, ideal clocks and estimated wires::

   func   clk    worst slack    0.536 ns   tns      0.000 ns
   func   hclk   worst slack    2.807 ns   tns      0.000 ns
   shift  clk    worst slack   27.778 ns   tns      0.000 ns
   shift  hclk   worst slack   27.657 ns   tns      0.000 ns

The aim was placed timing within 5% of the period, that is a worst slack of -0.37 ns or better. It
is met with 0.54 ns to spare, so no RTL change was needed before the freeze. The worst ``clk``
path runs from the seventh STEP register's lane into the derotator's phase gate of h6, an apply
path of the fabric configuration.

3 Sample inputs and the code bus to h6
======================================

Design review D4 asked for the sample-input paths and the code bus to h6 at the first placement.
The placed timing writes their worst paths with the distance between their ends
(``reports/timing_func_paths.rpt``)::

   sample inputs:
     1.310          826 um  s_axis_tvalid -> u_code_store.previous_word[0]$_SDFF_PP0_/D
   into the code bus segment:
     1.060         2068 um  u_code_store.word_index[3]$_SDFF_PP1_/Q -> u_code_store.g_segment[6].segment[5]$_SDFF_PP0_/D
   from the code bus segment:
     6.300          143 um  u_code_store.g_segment[6].segment[1]$_SDFF_PP0_/Q -> g_slice[6].u_slice.operand_code[1]$_DFF_P_/D

The sample-input paths stay within 840 um of the pins and keep 1.31 ns, since neither spine SRAM
stands under the sample gap. The code bus to h6 keeps 1.06 ns. Its long leg runs from the code
store's word pointer to h6's segment register, 2,068 um, because the placer puts the code store
near the west end of the spine. Release 3.0's placed database, read by the same report at 7.35 ns,
has its sample paths at 651 um with 1.351 ns and the leg to h5's segment at 2,236 um with 1.231 ns,
so the seventh slice adds no longer leg. Timing holds with margin, and the placement was left as
it is.

4 Not checked here
==================

Hold at placement is not judged, since the clock trees are not built. Congestion is read at global
routing (run 42).
