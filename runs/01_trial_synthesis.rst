.. ============================================================================
.. 01_trial_synthesis.rst
.. Run 01: trial synthesis and the choice of H
.. ============================================================================

================================
Run 01: trial synthesis at H = 6
================================

The complete RTL at commit a40887f was synthesized at the slow corner with ``make synth``, with
clock gating, every register kept and the func constraints. It decided the sizing of the block.

=============================  ===========
Figure                         Value
=============================  ===========
synth_cells                    36,493
logic_cells                    35,199
Flip-flops                     8,169
Clock gates                    717
Flip-flops behind a gate       99.8%
Cell area                      688,043 um2
Area with the seven SRAMs      1,041,467 um2
=============================  ===========

The cell count is 26% over the plan's 28,000. A synthesis that keeps the hierarchy puts the
difference in the filter slices (3,710 cells each against 2,500), the CFAR detector (4,760 against
2,500) and the derotator (2,270 against 1,600). The plan's sizing rule would set H = 5, which comes
within 0.7% of the area of 30,000 average cells plus seven SRAMs, where H = 6 is 13.3% above. H stays
at 6, because the requirements state the partial-load power target for two of six hypotheses and a
block with seven SRAMs. The derivation is in the specification, section 10.

The tool's own note on timing, before any layout:

.. code-block:: text

   [FLOW-040] 36500 cells, 8169 of them registers, area 1041466.6; the clock of 7.35 ns is
              missed by 0.09 ns, by an estimate of the layout
   [FLOW-046] the latest path runs from ahb_hresetn to u_ahb_regs.detections_copy[9]

The cell count stays open: the slices and the CFAR can shrink without a change of function.
