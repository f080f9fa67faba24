.. ============================================================================
.. 40_h7_first_synthesis.rst
.. Run 40: first synthesis of acq_bank_h7
.. ============================================================================

=======================================
Run 40: first synthesis of acq_bank_h7
=======================================

The derivative ``acq_bank_h7`` was synthesized at full size at 7.35 ns from its first build: every
unit, seven slices and eight SRAMs (``make h7-source h7-synth``, commit 52f86cf, and ``make
h7-census`` at commit 1668dfd). Its sources are release 3.1's RTL, with the held copies, under the
derivative's top name and at seven hypotheses. The synthesis takes 10 s.

1 Count against the estimate
============================

The flat netlist holds these figures, against the estimate of the specification, section 13.5.

===========================  ==============  ===============  ========
Figure                       Plan            First synthesis  Change
===========================  ==============  ===============  ========
Cells (``synth_cells``)      about 34,000    33,860           -0.4%
Logic cells (no buffers)     \-              32,973           \-
Flip-flops                   \-              7,692            \-
Clock gates                  \-              594              \-
Flip-flops behind a gate     90% or more     7,677 (99.8%)    \-
Cell area                    \-              642,748 um2      \-
SRAM area, eight             403,913 um2     403,913 um2      0
Instances, scan flip-flops   1,150,000 to    1,158,469 um2    inside
                             1,170,000 um2
===========================  ==============  ===============  ========

The instance area counts the 7,649 ``dfrbpq_1`` flip-flops at 63.504 um2 and the 43 ``dfrbpq_2``
at 72.576 um2, the Liberty areas of their scan twins, which replace them after the floorplan. The
floorplan stage's own sum, from the cells' LEF sizes, is 1,158,469 um2. The outline rule of the
specification, section 9, with its insets of 26.40 um held, gives for it (``scripts/outline.py
--area 1158469 --fixed-margin``)::

   rows 193 sites 6353 margin_x 26.40 core 3049.44 x 729.54 um die 3102.24 x 774.90 um (4.003:1)
   die area 2403926 um2 utilization 52.07%

The die is 5.1% longer than release 3.0's 2,950.56 um, and 10.5% larger in area. Without
``--fixed-margin`` the script narrows the side insets to 25.44 um (6,357 sites, 52.04%) on the
same die. The option has since gone and the script always holds the insets, as the
specification's rule does, so ``scripts/outline.py --area 1158469`` prints the line above.
Corrected: the narrowed core fills to 52.04%, not 52.05% as first written.

2 Cells by unit
===============

The census keeps every module apart, so its total of 35,369 cells is 1,509 over the flat count.
Every slice comes within 2.6% of the plan's 3,220 cells, and no unit differs from its last census
at six hypotheses by more than 10% (the specification, section 13.7, gives the comparison).

===========================  ==============  =====  =====  =========  =================
Unit                         Cells           Flops  Gates  Buffers    Area (um2)
===========================  ==============  =====  =====  =========  =================
Slices, each of seven        3,136 to 3,149  585    51     81 to 104  53,886 to 54,169
CFAR detector                4,448           745    53     186        71,745
AHB-Lite registers           2,514           937    95     188        63,681
Derotator                    1,903           408    13     17         35,458
Code store                   1,310           647    10     84         38,356
Estimator                    1,210           274    41     42         23,135
Configuration crossing       762             309    9      29         19,545
Detection queue              539             142    4      48         10,015
Frame sequencer              490             118    10     21         9,383
Sample input, reset sync     42              17     2      1          1,140
Top level                    155             0      0      135        1,274
===========================  ==============  =====  =====  =========  =================

3 Timing estimate
=================

Synthesis estimates, with ideal clocks and wires by fan-out, that the 7.35 ns clock is missed by
0.07 ns before any repair (0.9%, within the 3% by which layouts differ from its estimate). The
latest path runs from ``ahb_hresetn`` into the AHB registers' applied-sample copy, an ``hclk``
path with its 7.5 ns input budget. Placement gives the first real figures (run 41).

4 Not checked here
==================

The netlist was not simulated in this run, and no equivalence proof was made.
