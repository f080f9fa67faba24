.. ============================================================================
.. 46_h7_pair_congestion.rst
.. Run 46: congestion at the west end of acq_bank_h7's SRAM pair
.. ============================================================================

=========================================================
Run 46: congestion at the west end of the SRAM pair
=========================================================

Run 42's global routing of ``acq_bank_h7`` ended with 20 gcell edges over their adjusted capacity
by 35 tracks, against 4 edges in release 3.0, all at the west end of the queue SRAM's pin edge.
This run finds the cause and changes the floorplan of ``acq_bank_h7`` alone. ``acq_bank``'s layout
is unchanged (final DEF 29b36f52).

1 Cause
=======

In ``acq_bank_h7`` the queue SRAM (R0) and h6's SRAM (MX) stand back to back in the spine from
x = 1,855.68 to 2,640.16 um and y = 309.96 to 461.26 um, and block Metal1 to Metal4 there. Routes
between h6's slice, the CFAR and the slices east of the centre go round the pair, and those that
pass on the west turn at its west end. Every edge in run 42's congestion report lies within 65 um
west of the queue SRAM's south-west corner (x = 1,792.8 to 1,857.6 um, y = 302.4 to 324.0 um),
and the nets on them are mostly the CFAR's power operands (``u_cfar.centre_power``), h5's and h6's
lag powers and repair buffers' nets.

The placer packs that corner like the rest of the core, at its density of 0.60, so the cells' own
pins take the tracks that the turning routes need. The map of the open global router's usage
with the flow's layers and adjustments shows the hot area west of the pair
(``doc/images/acq_bank_h7_congestion_run42.png``, written by ``make h7-congestion-map`` from run
42's DEF):

.. image:: ../doc/images/acq_bank_h7_congestion_run42.png
   :width: 600

2 Trials
========

Each trial built the layout from the floorplan with the floorplan change alone, judged at global
routing. The first three also had the taps on the trunk (run 45), which moves no signal cell at
placement.

=====  ================================================  ==============  ============  =========
Trial  Cell density held to 45% in                       Edges over      After repair  Setup
                                                         (tracks)        (tracks)      (routed)
=====  ================================================  ==============  ============  =========
42     nowhere (run 42)                                  20 (35)         22 (32)       +0.435 ns
A      120 um west of the pair, 40 um beyond its sides   5 (5)           3 (3)         +0.448 ns
B      A, and 120 um along its south side's west end     5 (7)           3 (4)         +0.414 ns
C      B, and 120 um along its north side's west end     0               0             +0.578 ns
=====  ================================================  ==============  ============  =========

In trial A the remaining edges stood in the gcell column at the pair's west edge, south of the
queue SRAM, where routes hugged the pair's south-west corner. Holding the south side's west end
moved them to the north-west corner (trial B), and holding both ends of the long sides removed
them (trial C). The setup figures are the flow's own at the slow corner after routing.

3 Change
========

``flow/floorplan.tcl`` creates three placement blockages with a maximum density of 45% when the
spine holds the pair: one 120 um wide west of the pair, from 40 um below to 40 um above it, and one
120 um long and 40 um deep outside each long side at its west end (``pair_end_density`` and
``pair_end_reach`` in ``flow/settings.tcl``). They cover 39,756 um2, 1.8% of the core.

4 Results
=========

The layout of run 45 (trial C's placement with the trunk fork) at commit 0ce433b ends global
routing with no gcell edge over capacity::

   [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
   [INFO GRT-0102] Start extra iteration 3/50
   ...
   [INFO GRT-9011] Tightest area (1699.2, 316.8) (1728.0, 345.6) um: 91% of what detailed routing
   can fill; 0.0% of the die is above 100%.

The repair's incremental routing reports none either. Run 42's tightest area was 99%. Detailed
routing ends with no violation. The map after the change
(``doc/images/acq_bank_h7_congestion.png``, ``make h7-congestion-map``) shows the held area less
used, and the turning routes along the pair's west edge below the router's capacity:

.. image:: ../doc/images/acq_bank_h7_congestion.png
   :width: 600

5 Not checked
=============

The map is the open global router's usage, whose router reported no edge over capacity even on
run 42's placement. The counts above are the flow's router's. The density of 45% and the reach
were chosen once from the map and not varied.
