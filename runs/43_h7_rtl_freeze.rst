.. ============================================================================
.. 43_h7_rtl_freeze.rst
.. Run 43: RTL freeze and outline of acq_bank_h7
.. ============================================================================

=============================================
Run 43: RTL freeze and outline of acq_bank_h7
=============================================

The placed timing of run 41 met the aim of 5% of the period with 0.54 ns to spare, and the first
full pass (run 42) signed off, so no path called for an RTL change. The RTL of ``acq_bank_h7``
froze at commit 52f86cf, where ``make h7-source`` first built it: ``rtl/`` with release 3.1's
patch and the top renamed, at seven hypotheses. None of those inputs has changed since, and the
freeze's synthesis is that of run 40, whose netlist every later stage read.

1 Outline
=========

The outline is derived from the freeze's synthesis by the rule of the specification, section 9,
with the side insets held at 26.40 um (``scripts/outline.py --area 1158469 --fixed-margin``)::

   rows 193 sites 6353 margin_x 26.40 core 3049.44 x 729.54 um die 3102.24 x 774.90 um (4.003:1)
   die area 2403926 um2 utilization 52.07%

The script now holds the insets without the option and prints the same line, which ``make
outline-table`` compares with the floorplan settings. The specification, section 13.8, gives the
derivation beside release 2.0's. The floorplan settings hold the outline as frozen figures
(``flow/settings.tcl``: 1,158,469 um2, 193 rows, 6,353 sites), and the floorplan check compares
the layout with them. The layout of runs 41 and 42 is on this outline::

   PASS  aspect               die 3102.24 x 774.90 um, 4.003:1
   PASS  frozen_outline       core 3049.44 x 729.54 um, frozen 3049.44 x 729.54 um
   PASS  frozen_utilization   52.07 % of the core, target 52 %

2 Die limit
===========

The derivative's sign-off configuration holds the die area to at most 2,404,000 um2 with a goal,
the frozen die rounded up as release 2.0's was. Its locked limits, which the specification keeps,
carry no die limit yet. This goal is the value for them.

3 Not checked here
==================

The sign-off of run 42 was made before the goal was added. The clean-checkout sign-off of run 44
judges it.
