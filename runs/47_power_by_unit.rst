.. ============================================================================
.. 47_power_by_unit.rst
.. Run 47: power by unit and group of acq_bank and acq_bank_h7
.. ============================================================================

===========================================================
Run 47: power by unit and group of acq_bank and acq_bank_h7
===========================================================

The shared logic is every unit outside the hypothesis slices: the AHB-Lite registers, the
configuration crossing, the sample input, the frame sequencer, the derotator, the code store, the
CFAR, the queue, the estimator, the reset synchronizer and the clock trunk. A seventh hypothesis
adds to it only one derotator accumulator, the CFAR's registers of one more hypothesis and one more
slice on the code bus. Run 42 nevertheless reported 7.044 mW of shared logic for ``acq_bank_h7``,
25.2% of full load, against 5.136 mW, 20.7%, for release 3.0's layout at 136 MHz. This run splits
the full-load standard-cell power of both routed layouts by unit and by group, and finds the cause
of the difference of 1.908 mW.

1 Measurement
=============

Both layouts were measured at the typical corner, 136 MHz, with the testbench's ``workload``
activity. The inputs were copied from the routed databases: release 3.0's (final DEF 29b36f52,
built for 6.25 ns, measured in ``power_routed_136``) and run 42's of ``acq_bank_h7`` (final DEF
b5d119b1, built for 7.35 ns). These are the routed netlists, the typical parasitics, and the
activity files and bench logs of the three power runs, all with BENCH PASS. The simulator was not
run again. The timer's steps of ``make power-routed`` then ran on the copies, and their instance
reports are identical to those of the databases. The breakdown is ``make power-units`` at commit
08c4c91, and ``make h7-power-units`` for the derivative. Both ran with ``-o $(BUILD)/final.odb``,
so that make kept the copied files and rebuilt no layout. A sub-make does not receive that option,
so for the derivative it was given to the make command that ``h7-power-units`` runs.

``scripts/power_units.py`` reads the timer's report of every instance and puts each into one of the
timer's groups by its Liberty cell, as the timer does. A cell is in the clock group when every one
of its outputs carries ``clk`` or ``hclk``, through buffers, inverters, logic or a clock gate's
clock pin. The other groups are registers, combinational cells and the SRAMs, which are kept apart
from standard-cell power. The groups must add up to the timer's own group report within 1 uW and
0.01%, and they do within 0.5 uW on both layouts.

A cell belongs to a unit by its instance name, else by the name of the net it drives, else by the
units of the cells it connects to (the rule of ``scripts/power_summary.py``). About 78% of the
cells are placed by connection. A clock cell belongs to the unit of the nearest clock gate above
it, and a gate to the unit of its name or else of most of the registers it clocks. The cells above
every gate (trunk inverters, taps, leaves, pads and the router's buffers above the gates) are the
clock trunk, reported as its own row and also by the units below each of them. The wire columns
give the routed capacitance of the nets that each unit drives and its switching power (C V^2 / 2
for each toggle), which is part of the unit's total.

2 Power by unit and group
=========================

The table below gives release 3.0's layout at 136 MHz (in mW, 24.764 mW of standard cells and
30.226 mW in the seven SRAMs).

=================  ======  =====  =======  =========  =============  ======  =====  =======  =====
Unit               Cells   Gates  Clock    Registers  Combinational  Total   Share  Wire pF  Wire
                                  buffers
=================  ======  =====  =======  =========  =============  ======  =====  =======  =====
``u_ahb_regs``     3,494   0.091  0.000    0.007      0.001          0.099   0.4%   48.71    0.000
``u_config_cdc``   1,001   0.018  0.003    0.056      0.003          0.080   0.3%   7.78     0.001
``u_sample_in``    89      0.007  0.012    0.059      0.008          0.087   0.3%   0.48     0.007
``u_frame_ctrl``   559     0.038  0.102    0.316      0.023          0.479   1.9%   3.98     0.042
``u_derotator``    2,015   0.031  0.035    0.166      0.113          0.345   1.4%   10.32    0.033
``u_code_store``   1,747   0.052  0.281    1.139      0.529          2.000   8.1%   21.98    0.451
``u_cfar``         4,929   0.098  0.192    0.419      0.331          1.041   4.2%   43.99    0.160
``u_det_queue``    894     0.006  0.000    0.001      0.000          0.008   0.0%   18.25    0.000
``u_estimator``    1,774   0.010  0.001    0.006      0.003          0.020   0.1%   7.84     0.001
``u_reset_sync``   4       0.000  0.000    0.014      0.000          0.014   0.1%   0.13     0.000
h0 slice           4,031   0.056  0.609    1.453      1.189          3.307   13.4%  32.40    0.554
h1 slice           3,933   0.054  0.528    1.432      1.137          3.150   12.7%  26.01    0.457
h2 slice           3,968   0.053  0.581    1.416      1.160          3.209   13.0%  27.38    0.486
h3 slice           3,946   0.056  0.558    1.448      1.153          3.214   13.0%  23.98    0.507
h4 slice           3,897   0.056  0.550    1.412      1.107          3.125   12.6%  21.40    0.422
h5 slice           3,960   0.056  0.608    1.443      1.101          3.208   13.0%  26.55    0.484
Clock trunk        179     0.000  1.379    0.000      0.000          1.379   5.6%   2.42     0.407
Top level (spare)  136     0.000  0.000    0.000      0.000          0.000   0.0%   0.10     0.000
Total              40,556  0.681  5.439    10.787     7.858          24.764  100%   323.71   4.012
=================  ======  =====  =======  =========  =============  ======  =====  =======  =====

The table below gives ``acq_bank_h7`` (27.960 mW of standard cells and 35.272 mW in the eight
SRAMs).

=================  ======  =====  =======  =========  =============  ======  =====  =======  =====
Unit               Cells   Gates  Clock    Registers  Combinational  Total   Share  Wire pF  Wire
                                  buffers
=================  ======  =====  =======  =========  =============  ======  =====  =======  =====
``u_ahb_regs``     3,565   0.094  0.000    0.007      0.001          0.102   0.4%   50.02    0.000
``u_config_cdc``   1,002   0.018  0.003    0.055      0.001          0.078   0.3%   7.78     0.002
``u_sample_in``    67      0.007  0.011    0.059      0.007          0.084   0.3%   0.38     0.005
``u_frame_ctrl``   557     0.038  0.105    0.310      0.036          0.489   1.7%   4.29     0.051
``u_derotator``    2,236   0.034  0.036    0.198      0.131          0.399   1.4%   12.86    0.043
``u_code_store``   1,711   0.057  0.266    1.280      0.623          2.225   8.0%   24.50    0.559
``u_cfar``         5,351   0.110  0.169    0.477      0.397          1.153   4.1%   54.66    0.179
``u_det_queue``    810     0.006  0.000    0.001      0.000          0.007   0.0%   11.75    0.000
``u_estimator``    1,513   0.011  0.001    0.006      0.003          0.021   0.1%   8.65     0.001
``u_reset_sync``   8       0.000  0.000    0.012      0.000          0.012   0.0%   0.27     0.000
h0 slice           3,860   0.057  0.512    1.432      1.187          3.188   11.4%  29.75    0.536
h1 slice           3,868   0.052  0.476    1.403      1.156          3.087   11.0%  26.75    0.470
h2 slice           3,858   0.054  0.545    1.458      1.141          3.198   11.4%  29.67    0.575
h3 slice           3,791   0.055  0.497    1.430      1.108          3.091   11.1%  23.98    0.492
h4 slice           3,775   0.055  0.446    1.448      1.082          3.032   10.8%  24.71    0.451
h5 slice           3,839   0.052  0.579    1.474      1.097          3.201   11.4%  29.14    0.573
h6 slice           3,802   0.054  0.513    1.447      1.134          3.147   11.3%  28.50    0.531
Clock trunk        218     0.000  1.448    0.000      0.000          1.448   5.2%   2.13     0.363
Top level (spare)  136     0.000  0.000    0.000      0.000          0.000   0.0%   0.10     0.000
Total              43,967  0.754  5.606    12.495     9.105          27.960  100%   369.87   4.830
=================  ======  =====  =======  =========  =============  ======  =====  =======  =====

The timer's groups are the totals of the table: its clock group is gates and clock buffers
together (6.120 and 6.360 mW), its sequential group the registers and its combinational group the
combinational cells. Its pad group is empty in both. The clock tree splits by part as below. Gates
are counted in their units, and the parts from the trunk inverters to the router's buffers above
the gates form the clock trunk row.

================================  ============  ============  ============  ============
Part                              ``acq_bank``                ``acq_bank_h7``
--------------------------------  --------------------------  --------------------------
\                                 Cells         mW            Cells         mW
================================  ============  ============  ============  ============
RTL clock gates                   223           0.531         241           0.584
Clock gates added by synthesis    312           0.118         353           0.133
SRAM clock gate copies            6             0.032         7             0.037
Router's buffers below the gates  2,141         4.060         2,454         4.158
Trunk inverters                   7             0.252         7             0.273
Taps                              19            0.208         23            0.215
Leaves                            8             0.241         7             0.178
Pads                              117           0.408         154           0.549
Router's buffers above the gates  28            0.269         27            0.233
Clock tree in all                 2,861         6.120         3,273         6.360
================================  ============  ============  ============  ============

Of the trunk, the cells below which only one slice stands (each slice's taps and pads) take 0.192
mW in release 3.0 and 0.240 mW in the derivative, those of one spine unit 0.424 and 0.467 mW, and
those that serve several units 0.761 and 0.742 mW. The top-level row holds the spare cells, which
connect to no unit.

3 Cause
=======

3.1 The seventh slice counted as shared
---------------------------------------

``scripts/power_summary.py`` had the slice count fixed at six. The cells of h6 carry names that
matched no unit, so they went to the units they connect to, and 1.540 mW of them landed in shared
rows: the code store (0.651 mW), the CFAR (0.558 mW) and the clock tree (0.332 mW). The rest went
to the slices of h1 and h2. The summary now counts the slices from the netlist, one for each slice
SRAM, and fails when the SRAMs and the slice names disagree (commit cbea30b). Its output for
``acq_bank`` is unchanged byte for byte at both grades, and for ``acq_bank_h7`` it gives the lines
below. The totals and the ratios of run 42 do not depend on the units and stand.

::

   g_slice[6].u_slice         3.227   11.5%     0.166    0.6%
   Shared logic at full load: 5.504 mW, 19.7% of full load (allowance 17.5%, FAIL), 1.72 times the mean slice (allowance 1.27)

This is a fault of the measurement, not of the layout or the design.

3.2 What the seventh hypothesis adds
------------------------------------

The shared logic of the derivative is 0.368 mW above release 3.0's by the summary's rule, and its
share of full load falls from 20.7% to 19.7%, as a fixed cost over more slices should. By this
run's rule, which counts the whole trunk as shared, it is 6.016 mW (21.5%) against 5.551 mW
(22.4%), 0.465 mW more. The table below gives where it comes from (mW).

========================  ============  ===============  ==========  ====================================
Unit                      ``acq_bank``  ``acq_bank_h7``  Difference  Main part
========================  ============  ===============  ==========  ====================================
Code store                2.000         2.225            +0.225      code bus wire 21.98 to 24.50 pF,
                                                                     +0.108 mW, and the seventh slice's
                                                                     loads on its registers
CFAR                      1.041         1.153            +0.112      registers and compares of one more
                                                                     hypothesis (4,929 to 5,351 cells)
Derotator                 0.345         0.399            +0.054      the seventh phase accumulator
Clock trunk               1.379         1.448            +0.069      37 pads more (+0.141 mW), trunk and
                                                                     taps +0.028 mW, one leaf and one
                                                                     buffer fewer (-0.099 mW)
Other units               0.786         0.791            +0.005
Shared logic              5.551         6.016            +0.465
========================  ============  ===============  ==========  ====================================

The code store, the CFAR and the derotator grow with the hypothesis count and with h6's place in the
spine on the code bus, so 0.396 mW follows from the design. The slices themselves take 3.135 mW
each against 3.202 mW, mostly in their clock buffers, since the derivative's layout is built for
7.35 ns and release 3.0's for 6.25 ns.

3.3 Clock pads
--------------

The 37 extra pads come from the clock trunk, which pads every sink up to the latest register arrival
of any sink, which h5's root gate sets in both layouts, at 2.280 ns in release 3.0 and 2.443 ns in
the derivative (slow corner, clock tree stage), so 154 pads (0.549 mW) stand against 117 (0.408
mW). At the typical corner of the routed netlists h5's root gate takes the clock at 0.873 ns
against 0.725 ns, for three reasons:

* h5's column lies 152 um further east on the longer die, so its tap hangs from trunk node 6
  instead of node 5, one inverter stage more (+0.086 ns). This follows from the outline.
* The trunk runs straight along the core's middle, where the queue and h6 SRAMs stand back to
  back (x 1,855.68 to 2,640.16 um, y 309.96 to 461.26 um). Detailed placement moved nodes 5 and 6
  to y = 472.5 um, north of the pair, where release 3.0's single spine SRAM moved them to
  408.2 um (+0.030 ns at node 5).
* The tap's leg from node 6 crosses both SRAMs to the tap 413 um away, against 253 um across one
  SRAM in release 3.0 (+0.073 ns). h5's SRAM gate copy hangs 642 um from the same node.

The derivative's inverting tap drives the gate 0.041 ns sooner, which leaves +0.148 ns.

The last two reasons are a layout fault that the flow could fix, though a small one. The fix
belongs in the trunk script. A node whose spacing point falls on a macro or its halo should stand
beside the macro on the side of the sinks its taps serve, or the trunk should fork at the pair's
west halo edge (x = 1,845.68 um) into one run along each long side of the pair. A tap should then
hang from the node with the shortest path around the macros, not the shortest straight distance.
For h5 that removes about 0.10 ns of the 0.148 ns, and in proportion about two thirds of the
extra pads, some 0.1 mW or 0.35% of full load, together with part of the insertion that misses
2.5 ns by 30 ps (run 42). These gains are estimates. The fix was not tried, because the trunk
script and the flow settings were being changed at the time.

4 Checks
========

``make power-units-fails`` feeds the breakdown an instance report with one number garbled and a
run without its activity file, and both are refused::

   power_units: FAIL unparsed line 100 of build/acq_bank/power_units_probe/workload.instances.txt: 2.957769x-06 ...
   power_units: FAIL missing activity build/acq_bank/power_units_probe/workload.activity.saif

By hand, a group report with the clock group changed by 10 uW, an instance report without one
instance and a bench log without BENCH PASS were refused in the same way.

5 Not checked here
==================

The power runs were not simulated again, and partial load and idle were not split by unit. The
fix of section 3.3 was not tried, so its gain is an estimate. The unit of a cell placed by
connection is only as good as the rule: the estimator holds 1,774 and 1,513 cells here against
1,216 and 1,210 in the census synthesis (runs 22 and 40), so a few hundred cells of low power
move across unit borders, and only the totals and the groups are checked. Both blocks still
exceed the plan's allowance of 17.5% for the shared logic. ``make power-units`` is not among the
routed checks of either block.
