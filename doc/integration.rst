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

2 Hand-off views
================

The views below are built from the repository by the Makefile, and ``make handoff`` gathers them
into ``build/acq_bank/handoff/`` under the block's name, with a manifest of each file's size and
SHA-256 and the commit they were built from. None of them is committed, because every one is a
build product of the committed scripts.

These notes describe release 1.1 (release notes, section 2). Its views come from the ECO layout:
``make eco-handoff`` builds the same files under ``build/acq_bank_eco1/`` and gathers them into
``build/acq_bank_eco1/handoff/``. Its ports, pins, straps, outline and clock tree are those of
release 1.0, so only the timing views, netlists, SPEF and GDS differ, and a chip floorplanned
against release 1.0 takes release 1.1 in place. The descriptor's fields changed (interface
document, section 2). Release 1.1's scan-inserted netlist is its routed netlist, since the ECO has
no stitching stage.

=========================  =============================================  ===========
View                       File under ``build/acq_bank/``                 Target
=========================  =============================================  ===========
GDS                        ``final.gds``                                  ``gds``
LEF abstract               ``views/acq_bank.lef``                         ``views``
Liberty, slow and fast     ``views/acq_bank_slow.lib``, ``_fast.lib``     ``views``
Routed netlist             ``views/acq_bank.v``                           ``views``
Scan-inserted netlist      ``views/acq_bank_scan.v``                      ``views``
SPEF, slow and fast        ``views/acq_bank_slow.spef``, ``_fast``        ``views``
SDC, per mode              ``views/acq_bank_func.sdc``, ``_shift``        ``views``
Power reports (3)          ``power_routed/*.power.rpt``, ``summary.txt``  ``power-routed``
All of the above           ``handoff/``                                   ``handoff``
=========================  =============================================  ===========

The abstract obstructs every layer that the block uses, Metal1 to TopMetal1, over the whole die
except over the pin shapes. The TopMetal1 supply straps are therefore open for vias from TopMetal2,
which carries no obstruction, and the signal pins on Metal2 and Metal3 can be reached from the
block's edge only. Each signal pin carries its antenna values, the gate area that an input drives
and the diffusion area that drives an output, on the highest layer that its net uses inside the
block. ``make check-abstract`` checks these properties.

The Liberty views are written one corner per session, so that the fast view never takes the slow
corner's clock-to-output delays. Their arcs agree with the routed block's own timing within about
3 ps (``make compare-views``, run 14, and on release 1.1's views in run 19) once the chip applies the same 5% OCV derate as the block's
constraints. The clock-to-output arcs do not contain that derate, so without it they are up to
0.15 ns early on late paths at the slow corner and 0.14 ns late on early paths. The views also need
the chip's clocks to be propagated. The two SPEF files come from one nominal extraction with the
capacitance scaled by 1.12 and 0.88, as the sign-off command scales it, and are not separate corner
extractions.

3 Placement in the chip
=======================

The block's outline is a 4:1 rectangle of 3,084.48 x 771.12 um, with the core 22.68 um inside the
north and south edges and 26.40 um inside the west and east edges. The block sits between the
channelizer on its north long edge and the demodulator bank on its south long edge. The sample port
(``s_axis_*``) is on the north edge in the gap between the first two north SRAMs, and the
descriptor port with ``det_flag`` on the south edge between the last two south SRAMs. The AHB-Lite
port, both clocks, both resets and the scan ports are on the west edge. Section 6 gives every pin's
position and layer.

The port budgets are counted from the mean clock arrival at the block's registers. The chip must
deliver the sample inputs within 3.3 ns of ``clk`` and take the descriptor outputs with 2.9 ns left,
and must give every AHB-Lite signal 7.5 ns each way, because the bridge sits far away.

4 Clocks, resets and scan
=========================

``clk`` (136 MHz) and ``hclk`` (66 MHz) are asynchronous, and every path between them inside the
block is a synchronized or qualified crossing. The chip's clock tree should deliver each clock to
the block's clock pin early by the block's mean insertion delay below, so that the block's registers
are clocked with the chip's. The figures come from the routed layout of release 1.1 with
extracted wires (run 20, ``make clock-report`` on the ECO layout). They equal release 1.0's but for
the slow corner's clk mean, which is 1 ps later.

=======  ===========  ===================  ==========  ==========
Clock    Corner       Insertion (ns)       Mean (ns)   Skew (ns)
=======  ===========  ===================  ==========  ==========
clk      slow         2.092 to 2.377       2.224       0.284
clk      fast         0.877 to 0.979       0.930       0.101
hclk     slow         1.048 to 1.149       1.101       0.101
hclk     fast         0.420 to 0.460       0.445       0.041
=======  ===========  ===================  ==========  ==========

The reset sequence is as follows. ``rst_n`` may be asserted and released at any time, and must stay
low for at least 16 ``clk`` cycles. The compute logic enters reset by the third ``clk`` edge after
``rst_n`` falls and leaves it through a two-stage synchronizer. ``ahb_hresetn`` must be released
synchronously to ``hclk``, as an AHB-Lite bus does. Either reset may come alone. After a compute
reset, software must apply the configuration again, and after a fabric reset it must write the
configuration again before applying it. The Denholm-ACQ interface document, section 5, gives the
outcome at each port.

For scan, ``scan_en`` selects shift in every scan flip-flop and opens every clock gate. The eight
chains are stitched in the layout: seven on ``clk`` and one on ``hclk``, from ``scan_in[i]`` to
``scan_out[i]``, at 25 MHz. Section 6 lists their lengths.

5 Power
=======

The block has one supply pair, VDD and VSS, at 1.2 V nominal, brought in on TopMetal1 straps
(section 6). The static IR-drop limit of the specification, 3% per rail, is the block's own share.
The chip's grid down to the straps adds its drop to this, so the chip's budget must leave room for
both.

The power of the routed layout of release 1.1 at the typical corner with the testbench's activity
is given below (run 20, ``make power-routed`` on the ECO layout). The targets of the specification
are on standard-cell power. The SRAM figures are the memories' own Liberty power. Release 1.0's
standard cells took 35.844, 15.110 and 1.829 mW (run 16).

==================  ==================  ==========  ========  ==========
Run                 Standard cells      Of full     SRAMs     Total
==================  ==================  ==========  ========  ==========
Full load           35.847 mW           100%        30.228    66.075 mW
Two of six          15.111 mW           42.2%       10.049    25.160 mW
Idle                1.829 mW            5.1%        0.000     1.829 mW
==================  ==================  ==========  ========  ==========

The block carries no metal fill, and the sign-off command does not check density. Measured on the
block's GDS against the PDK's density rules (``make density``), every layer but GatPoly is under its
minimum: Activ has 32.5% against 35%, Metal1 26.1% against 35%, Metal2 to Metal5 10.5% to 13.4%
against 35% (8.0% to 15.6% in 800 um windows, against 25%), and TopMetal1 5.4% against 25%. No layer
is over a maximum. The chip's fill step must therefore fill the block's area on Activ, Metal1 to
Metal5 and TopMetal1, on the merged GDS, since the abstract hides the block's shapes. Fill adds
coupling capacitance that the block's SPEF does not contain, so the chip's timing must be checked
with the fill in place.

6 Pins, straps and scan chains
==============================

The tables of this section are generated from the routed layout by ``make integration-tables``.

.. include:: integration_tables.inc
