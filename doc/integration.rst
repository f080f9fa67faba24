.. ============================================================================
.. integration.rst
.. Notes for placing acq_bank in the demodulator chip
.. ============================================================================

============================================
Denholm-ACQ acquisition bank: integration
============================================

1 Block
=======

``acq_bank`` is one polarization's acquisition bank. The gateway demodulator carries two, one per
polarization, each a copy of the same hardened block. The block is flat, with its own power grid up
to TopMetal1, and leaves TopMetal2 to the chip. Its ports, registers and ordering rules are in the
Denholm-ACQ interface document, and its function in the Denholm-ACQ specification.
Section 8 covers ``acq_bank_h7``, a derivative with seven hypotheses built from the same sources,
and section 9 gives the tables of its layout.

2 Hand-off views
================

The views below are built from the repository by the Makefile, and ``make handoff`` gathers them
into ``build/acq_bank/handoff/`` under the block's name, with a manifest of each file's size and
SHA-256 and the commit they were built from. None of them is committed, because every one is a
build product of the committed scripts.

These notes describe release 3.2 (release notes, section 8), a metal-only change of release 3.1
(release notes, section 6), which is itself a metal-only change of release 3.0 (release notes,
section 5). Its cells, their places and every layer below Via1 and above Metal5 are those of
release 3.0, but for one spare NOR2 that release 3.2 wires in, and sections 7.1 and 7.2 give the
masks that changed. ``make eco3-handoff`` gathers its views from ``build/acq_bank_eco3/`` into
``build/acq_bank_eco3/handoff/``, in the same files and folders as the table below gives for
release 3.0 under ``build/acq_bank/``, and ``make eco2-handoff`` those of release 3.1.
Release 3.0 is one layout, signed off at two grades of the compute clock: 160 MHz (6.25 ns) and
136 MHz (7.35 ns), and so are releases 3.1 and 3.2. Its function and ports are
those of release 2.0, and so are its outline and every signal pin's position, layer and size:
``make check-pins`` compares the pins of the routed DEF with the table taken from release 2.0's
routed DEF (``flow/pins.txt``) and finds all 184 equal (run 33). A chip floorplanned against
release 2.0 therefore takes release 3.0 at either grade without a floorplan change. The supply
straps, clock tree and scan chains are new. The views of each grade differ only in the SDC and the
power reports, and the table says which file is which.

=========================  =============================================  ===========
View                       File under ``build/acq_bank/``                 Target
=========================  =============================================  ===========
GDS                        ``final.gds``                                  ``gds``
LEF abstract               ``views/acq_bank.lef``                         ``views``
Liberty, slow and fast     ``views/acq_bank_slow.lib``, ``_fast.lib``     ``views``
Routed netlist             ``views/acq_bank.v``                           ``views``
Scan-inserted netlist      ``views/acq_bank_scan.v``                      ``views``
SPEF, slow and fast        ``views/acq_bank_slow.spef``, ``_fast``        ``views``
SDC, 160 MHz, per mode     ``views/acq_bank_160_func.sdc``, ``_shift``    ``views``
SDC, 136 MHz, per mode     ``views/acq_bank_136_func.sdc``, ``_shift``    ``views``
Power reports, 160 MHz     ``power_routed/*.power.rpt``, ``summary.txt``  ``power-routed``
Power reports, 136 MHz     ``power_routed_136/*.power.rpt``, summary      ``power-routed``
All of the above           ``handoff/`` (power under ``power/160`` and    ``handoff``
                           ``power/136``)
=========================  =============================================  ===========

The abstract obstructs every layer that the block uses, Metal1 to TopMetal1, over the whole die
except over the pin shapes. The TopMetal1 supply straps are therefore open for vias from TopMetal2,
which carries no obstruction, and the signal pins on Metal2 and Metal3 can be reached from the
block's edge only. Each signal pin carries its antenna values, the gate area that an input drives
and the diffusion area that drives an output, on the highest layer that its net uses inside the
block. ``make check-abstract`` checks these properties.

The Liberty views are written one corner per session, so that the fast view never takes the slow
corner's clock-to-output delays. They are written from the constraints of the 160 MHz grade, and
their arcs (setup, hold, clock-to-output) do not depend on the clock period: the slow view written
with the constraints at 7.35 ns equals the one at 6.25 ns line for line (run 33). The same views
serve both grades. Their arcs agree with the routed block's own timing within about
3 ps (``make compare-views``, run 14, on release 1.1's views in run 19, within 1.4 ps on
release 2.0's in run 26, and within 2.3 ps on release 3.0's in run 33) once the chip applies the
same 5% OCV derate as the block's
constraints. The clock-to-output arcs do not contain that derate, so without it they are up to
0.15 ns early on late paths at the slow corner and 0.14 ns late on early paths. The views also need
the chip's clocks to be propagated. The two SPEF files come from one nominal extraction with the
capacitance scaled by 1.12 and 0.88, as the sign-off command scales it, and are not separate corner
extractions.

3 Placement in the chip
=======================

The block's outline is a rectangle of 2,950.56 x 737.10 um (4.003:1), with the core 22.68 um
inside the north and south edges and 26.40 um inside the west and east edges, as in release 2.0.
Releases 1.0 and 1.1 were 3,084.48 x 771.12 um. The block sits between the
channelizer on its north long edge and the demodulator bank on its south long edge. The sample port
(``s_axis_*``) is on the north edge in the gap between the first two north SRAMs, and the
descriptor port with ``det_flag`` on the south edge between the last two south SRAMs. The AHB-Lite
port, both clocks, both resets and the scan ports are on the west edge. Section 6 gives every pin's
position and layer.

The port budgets are counted from the mean clock arrival at the block's registers, and are the
same in nanoseconds at both grades. The chip must deliver the sample inputs within 3.3 ns of
``clk`` and take the descriptor outputs with 2.9 ns left, and must give every AHB-Lite signal
7.5 ns each way, because the bridge sits far away. In shift, ``scan_en`` has 3 ns at the 136 MHz
grade and 1.9 ns at the 160 MHz grade (specification, section 11.2).

4 Clocks, resets and scan
=========================

``clk`` (160 or 136 MHz) and ``hclk`` (66 MHz) are asynchronous, and every path between them
inside the block is a synchronized or qualified crossing, bounded by one ``clk`` period of the
grade. The chip's clock tree should deliver each clock to the block's clock pin early by the block's
mean insertion delay below, so that the block's registers are clocked with the chip's. The figures
come from the routed layout of release 3.0 with extracted wires and do not depend on the grade
(run 33, ``make clock-report``).

=======  ===========  ===================  ==========  ==========
Clock    Corner       Insertion (ns)       Mean (ns)   Skew (ns)
=======  ===========  ===================  ==========  ==========
clk      slow         2.101 to 2.395       2.248       0.293
clk      fast         0.908 to 1.056       0.978       0.148
hclk     slow         0.855 to 0.929       0.885       0.074
hclk     fast         0.380 to 0.424       0.400       0.044
=======  ===========  ===================  ==========  ==========

The reset sequence is as follows. ``rst_n`` may be asserted and released at any time, and must stay
low for at least 16 ``clk`` cycles. It reaches the compute logic through a two-stage synchronizer
both ways. The compute logic enters reset on the third ``clk`` edge after ``rst_n`` falls, or on
the fourth when the fall comes within the first stage's setup window of the first edge.
``ahb_hresetn`` must be released synchronously to ``hclk``, as an AHB-Lite bus does. Either reset
may come alone. After a compute reset, software must apply the configuration again, and after a
fabric reset it must write the configuration again before applying it. The Denholm-ACQ interface
document, section 5, counts the edges and gives the outcome at each port.

For scan, ``scan_en`` selects shift in every scan flip-flop and opens every clock gate. The eight
chains are stitched in the layout: seven on ``clk`` and one on ``hclk``, from ``scan_in[i]`` to
``scan_out[i]``, at 25 MHz. Section 6 lists their lengths.

5 Power
=======

The block has one supply pair, VDD and VSS, at 1.2 V nominal, brought in on TopMetal1 straps
(section 6). The static IR-drop limit of the specification, 3% per rail, is the block's own share.
The chip's grid down to the straps adds its drop to this, so the chip's budget must leave room for
both.

The power of the routed layout of release 3.0 at the typical corner with the testbench's activity
is given below for each grade, with the testbench clocked at the grade's period (run 33,
``make power-routed``). The targets of the specification are on standard-cell power. The SRAM
figures are the memories' own Liberty power. Release 2.0's standard cells took 25.492, 11.221 and
1.739 mW at 136 MHz (run 26).

============  ==================  ========  ========  ==================  ========  ========
Run           Cells, 160 MHz      Of full   SRAMs     Cells, 136 MHz      Of full   SRAMs
============  ==================  ========  ========  ==================  ========  ========
Full load     28.958 mW           100%      35.524    24.647 mW           100%      30.226
Two of six    12.759 mW           44.1%     11.799    10.878 mW           44.1%     10.048
Idle          1.992 mW            6.9%      0.000     1.752 mW            7.1%      0.000
============  ==================  ========  ========  ==================  ========  ========

5.1 Fill and density
--------------------

The block carries no metal fill and no TopMetal2. The sign-off command runs the PDK's density deck
when a configuration sets density on. The configurations of releases 3.0 and 3.1 leave it off,
because the block without fill cannot meet the deck's minimum densities, and the chip adds fill
over the whole die. The deck's figures for release 3.1's GDS, against its global limits, are given
below (run 39, ``signoff/acq_bank_eco2_density.toml``).

==========  ========  ========  ========  ===============
Layer       Density   Minimum   Maximum   Rules
==========  ========  ========  ========  ===============
Activ       32.09%    35%       55%       AFil.g, AFil.g1
GatPoly     21.51%    15%       \-        GFil.g
Metal1      25.56%    35%       60%       M1.j, M1.k
Metal2      11.06%    35%       60%       M2.j, M2.k
Metal3      13.60%    35%       60%       M3.j, M3.k
Metal4      11.49%    35%       60%       M4.j, M4.k
Metal5      12.93%    35%       60%       M5.j, M5.k
TopMetal1   5.39%     25%       70%       TM1.c, TM1.d
TopMetal2   0.00%     25%       70%       TM2.c, TM2.d
==========  ========  ========  ========  ===============

Every layer but GatPoly is under its minimum, and none is over a maximum. The deck's slit rules
find no wide plate without slits. Its rules on 800 um windows (Activ and Metal1 to Metal5, at least
25%) keep only windows that lie wholly inside the die, and no such window fits in the block's
height of 737.10 um, so they check nothing on the block alone and must be met on the chip. The
chip's fill step must therefore fill the block's area on Activ, Metal1 to Metal5, TopMetal1 and
TopMetal2, on the merged GDS, since the abstract hides the block's shapes. Fill adds coupling
capacitance that the block's SPEF does not contain, so the chip's timing must be checked with the
fill in place.

6 Pins, straps, scan chains and spare cells
===========================================

The tables of this section are generated from the routed layout by ``make integration-tables``.

.. include:: integration_tables.inc

7 Spare cells
=============

The block carries 152 spare cells for a metal-only change, in eight groups of 19. One group is
placed beside the logic of each filter slice (``slice0`` to ``slice5``), at the median position of
the slice's cells. The spine's cells are divided by x into two halves of equal count, with a group
at the median position of each (``spine0`` in the west, ``spine1`` in the east). A group that
would fall within reach of an SRAM is moved clear of its halo. Table 6.6 gives the extent of each
group in the routed layout.

Every group contains the cells below. A cell is named ``spare_<group>_<type>_<n>`` (for example
``spare_slice2_nand2_1``), and the group's tie cell ``spare_<group>_tie``.

======================  ===============================  =========
Cell                    Function                         Per group
======================  ===============================  =========
``sg13g2_nand2_1``      2-input NAND                     3
``sg13g2_nor2_1``       2-input NOR                      3
``sg13g2_a21oi_1``      AND-OR-invert, 2 and 1 inputs    1
``sg13g2_o21ai_1``      OR-AND-invert, 2 and 1 inputs    1
``sg13g2_xor2_1``       2-input XOR                      1
``sg13g2_mux2_1``       2-to-1 multiplexer               1
``sg13g2_inv_2``        inverter                         3
``sg13g2_buf_2``        buffer                           3
``sg13g2_sdfrbpq_1``    scan flip-flop with reset        2
``sg13g2_tielo``        tie low                          1
======================  ===============================  =========

Every input of a group is tied low by the group's own ``sg13g2_tielo``, so the flip-flops are held
in reset and their scan enables are off, and every output is left open. The gates, buffers,
inverters and tie cells are held against optimization (dont_touch) through the flow. The
flip-flops are not, because the clock tree builder refuses a held sink. A change that uses a spare
flip-flop must move its ``RESET_B`` from the tie to the reset it needs.

The clock pin of each spare flip-flop is connected to the nearest clock gate whose flip-flops all
belong to the group's unit. The spare flip-flops are therefore balanced in the clock tree with that
unit's registers, and take no clock while its gate is closed. A tied clock pin was not used,
because the timer then reports an unclocked register, which neither the flow's constraint check
nor the sign-off accepts. The flip-flops of ``spine0`` are on ``hclk``, behind a clock gate of the
AHB-Lite register file, and all others are on ``clk``. The spare flip-flops are outside the scan
chains.

7.1 Spare cells and masks after release 3.1
-------------------------------------------

Release 3.1 uses no spare cell, so all 152 remain as table 6.6 gives them, with every input tied
and every output open. The change moves two gate pins to other nets, and only the wires of the
four nets that lose or gain these pins differ from release 3.0 (run 35). A comparison of the two
GDS files, layer by layer on the merged shapes (``make eco2-masks``), gives the masks below.

=============================================================  =============================
Layers                                                          Release 3.1 against 3.0
=============================================================  =============================
Via1, Metal2, Via2, Metal3, Via3, Metal4                        changed
Metal1, Via4, Metal5, TopVia1, TopMetal1                        unchanged
Every layer below Metal1 (the cells, fillers and taps)          unchanged
=============================================================  =============================

Metal1 keeps its merged shape because the Via1 cuts that the change removes and adds sit on cell
pins whose Metal1 covers their enclosures. The sign-off's frozen check counts these vias as
Metal1 shapes too, so its list of unchanged layers leaves Metal1 out.

7.2 Spare cells and masks after release 3.2
-------------------------------------------

Release 3.2 uses one spare cell, ``spare_spine0_nor2_0``, whose inputs take the two busy bits of
the AHB-Lite register file and whose output drives the hold term of the fabric reset (run 52). Its
two inputs leave the group's tie. The other 151 spare cells remain as table 6.6 gives them. Five
nets change their wires: the group's tie and the term's old input lose a pin and are trimmed, and
the two busy nets and the NOR2's output are routed on Metal2 and Metal3, where the busy nets had
spans on Metal4 and Metal5. A comparison of the GDS files of releases 3.1 and 3.2
(``make eco3-masks``) gives the masks below.

=============================================================  =============================
Layers                                                          Release 3.2 against 3.1
=============================================================  =============================
Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5          changed
Metal1, TopVia1, TopMetal1                                      unchanged
Every layer below Metal1 (the cells, fillers and taps)          unchanged
=============================================================  =============================

On Via3, Metal4, Via4 and Metal5 shapes are only removed.


8 Derivative acq_bank_h7
========================

``acq_bank_h7`` is a second block built from the same sources as ``acq_bank``: the function of
release 3.1 at seven hypotheses in release 4.0 and of release 3.2 in release 4.1, signed off at
the 136 MHz grade only (Denholm-ACQ specification,
section 13). Its level and top module are both named ``acq_bank_h7``, so its views can stand beside
those of ``acq_bank`` in one library. Its current release is 4.1 (release notes, section 8), a
metal-only change of release 4.0 that holds transfers after a fabric reset which drops a snapshot,
as release 3.2 does for ``acq_bank``. Release 4.0 is commit 4040d02, signed off on a clean checkout
of 6b0ba48, whose build inputs are the same (release notes, section 7). The figures of its layout
are given in section 9, which is generated from release 4.0's layout, and none in the text of this
section. Release 4.1 has the same cells and places. It wires in the spare NOR2
``spare_slice3_nor2_0``, the free one nearest the hold term, about 700 um east of it, and five nets
change their wires as in release 3.2 (section 7.2). Its GDS differs from release 4.0's on the same
eight layers, Via1 to Metal5 (``make h7-eco1-masks``). The outline, pins, straps and scan chains
of section 9 hold for release 4.1, and its own sign-off figures are in the release notes,
section 8. ``make h7-eco1-handoff`` gathers its views into
``build/acq_bank_h7_eco1/handoff/`` as section 8.2 gives for release 4.0.

8.1 Differences from acq_bank
-----------------------------

The items below are the only ones that differ. The ports and the edges and order of their pins,
the clocks and modes, the port budgets, corners and OCV, full scan with synchronous resets, the
routing layers, the IR-drop limit, the queue depth of 32 and the descriptor format are those of
``acq_bank``. The hypothesis of a candidate and of a descriptor runs from 0 to 6, and the
descriptor's hypothesis field (bits 34:32) has three bits in both blocks, so only its range grows.
ENABLE gains one field and the STEP registers one word.

=========================================  ==============================  ==============================
Item                                       ``acq_bank``                    ``acq_bank_h7``
=========================================  ==============================  ==============================
Hypotheses, filter slices                  6                               7
SRAMs                                      7                               8, seven delay lines and the
                                                                           queue
ID register                                0xAC01_0006                     0xAC01_0007
ENABLE fields                              5:0                             6:0
STEP registers                             STEP[0] to STEP[5],             STEP[0] to STEP[6],
                                           0x040 to 0x054                  0x040 to 0x058
First word past the last STEP register     0x058                           0x05C
Hypothesis h, descriptor bits 34:32        0 to 5                          0 to 6
Compute clock grades                       136 and 160 MHz                 136 MHz
Outline                                    release 2.0's                   frozen at its RTL freeze, 5.1%
                                                                           longer (specification,
                                                                           section 13.8)
=========================================  ==============================  ==============================

Every word from the first past the last STEP register up to 0x07C is unmapped. An access to it gets
the two-cycle ERROR response, a read returns 0 and a write changes nothing (Denholm-ACQ interface
document, section 3.3). Software that serves both blocks can take the hypothesis count from bits
3:0 of ID.

8.2 Hand-off views
------------------

``make h7-handoff`` gathers the derivative's views into ``build/acq_bank_h7/handoff/`` with a
manifest of each file's size and SHA-256 and the commit they were built from, as ``make handoff``
does for ``acq_bank``. The files are those of section 2 under the derivative's name
(``acq_bank_h7.gds``, ``acq_bank_h7.lef``, ``acq_bank_h7_slow.lib`` and so on), with the SDC of
each mode at the 136 MHz grade alone (``acq_bank_h7_136_func.sdc``, ``_shift``) and the three power
reports and their summary under ``power/136``. The Liberty views are written one corner per
session, as those of ``acq_bank``.

Before the folder is written, the target compares the Liberty views with the block's own timing
(``make compare-views``, table 9.8), checks the abstract's obstructions, pin access and antenna
values (``make check-abstract``), and checks that the abstract's cell is ``acq_bank_h7`` with every
signal pin at its position in ``flow/pins_acq_bank_h7.txt`` (``make check-lef-pins``). The caveats
of section 2 hold for these views too: the clock-to-output arcs carry no OCV derate, the views need
propagated clocks, and the two SPEF files are one extraction scaled by 1.12 and 0.88.

8.3 Placement in the chip
-------------------------

The outline is a 4:1 rectangle at 52% utilization, with the core inset as in ``acq_bank``
(table 9.1). A chip floorplanned for ``acq_bank`` needs a larger slot for ``acq_bank_h7``. The
pins keep the edges and the order of release 2.0, at positions scaled from release 2.0's die to
the derivative's and placed on the routing tracks (tables 9.2 and 9.3), so every pin moves. The
sample port stays on the north edge and the descriptor port on the south edge, with the AHB-Lite
port, clocks, resets and scan ports on the west edge. The SRAM of the seventh hypothesis lies in
the spine on the queue SRAM (specification, section 13.4). The supply straps follow the rules of
``acq_bank`` on the longer die (table 9.4), and the port budgets are those of section 3 at the
136 MHz grade.

8.4 Clocks and scan
-------------------

The chip's clock tree should deliver each clock to the block early by the mean insertion delay of
table 9.7 at each corner, as for ``acq_bank``. The text under the table names every bound of the
clock report that the layout misses. The clock trunk forks at the west end of the SRAM pair in the
spine into a run along each long side, with the taps on it. The eight scan chains are stitched as in ``acq_bank``,
seven on ``clk`` and one on ``hclk``, from ``scan_in[i]`` to ``scan_out[i]``, at 25 MHz, and table
9.5 gives their lengths.

8.5 Power and density
---------------------

Table 9.9 gives the standard-cell power of the routed layout at the typical corner with the
testbench's activity at 136 MHz (7.35 ns): full load with all seven hypotheses, two of seven
enabled, and idle. The specification holds full load to at most 29.5 mW, two of seven to 45% of
full load and idle to 15% (specification, section 13.6). The share of the logic outside the
filter slices is given under the table against the plan's allowance.

The block carries no fill and no TopMetal2, as ``acq_bank`` (section 5.1). ``make h7-density``
runs the sign-off's drc check on the GDS with the kit's density deck switched on
(``signoff run signoff/acq_bank_h7_density.toml --only drc``), and table 9.10 gives the deck's
global figures with the rules that fail. The die is less than 800 um high, so the deck's window
rules check nothing on the block alone. The chip's fill step must fill the block's area as for
``acq_bank``, and the chip's timing must be checked with the fill in place.

8.6 Open items
--------------

The items below are open for the derivative.

* The shared logic takes more of full load than the plan's allowance (table 9.9). The
  specification's power limits hold.
* Hold slack at the fast corner is the thinnest of the releases (release notes, section 7.1), so
  the chip's clock tree must deliver ``clk`` with the insertion of table 9.7 at that corner.
* The items of section 2 and 5.1 hold as for ``acq_bank``: no fill, SPEF corners scaled from one
  extraction, and no OCV derate in the Liberty views' clock-to-output arcs.

9 Layout tables of acq_bank_h7
==============================

The tables of this section are generated from the derivative's routed layout and the reports on
it by ``make h7-integration-tables``: the outline, pins, straps, scan chains and spare cells from
the routed DEF, the clock insertion from ``make clock-report`` at both corners, the Liberty views'
comparison from ``make compare-views``, the power from the routed power runs at 136 MHz, and the
densities from ``make h7-density``. The run that made the layout is named at the head of the
tables.

.. include:: integration_h7_tables.inc
