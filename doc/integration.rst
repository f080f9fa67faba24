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

The views below are built from the repository by the Makefile. None of them is committed, because
every one is a build product of the committed scripts.

=========================  =============================================  =========
View                       File under ``build/acq_bank/``                 Target
=========================  =============================================  =========
GDS                        ``final.gds``                                  ``gds``
LEF abstract               ``views/acq_bank.lef``                         ``views``
Liberty, slow and fast     ``views/acq_bank_slow.lib``, ``_fast.lib``     ``views``
Routed netlist             ``views/acq_bank.v``                           ``views``
Scan-inserted netlist      ``views/acq_bank_scan.v``                      ``views``
SPEF, slow and fast        ``views/acq_bank_slow.spef``, ``_fast``        ``views``
SDC, per mode              ``views/acq_bank_func.sdc``, ``_shift``        ``views``
=========================  =============================================  =========

The Liberty views are written one corner per session, so that the fast view never takes the slow
corner's clock-to-output delays. The two SPEF files come from one nominal extraction with the
capacitance scaled by 1.12 and 0.88, as the sign-off command scales it; they are not separate corner
extractions. The abstract obstructs all of TopMetal1 over the block, the supply pins' own layer included, and the
chip joins the block's straps from TopMetal2. A chip router that will not connect a pin under an
obstruction needs an abstract without it, which is open.

3 Placement in the chip
=======================

The block sits between the channelizer on its north long edge and the demodulator bank on its south
long edge. The sample port (``s_axis_*``) is on the north edge in the gap between the first two
north SRAMs, and the descriptor port with ``det_flag`` on the south edge between the last two south
SRAMs. The AHB-Lite port, both clocks, both resets and the scan ports are on the west edge.

The port budgets are counted from the mean clock arrival at the block's registers. The chip must
deliver the sample inputs within 3.3 ns of ``clk`` and take the descriptor outputs with 2.9 ns left,
and must give every AHB-Lite signal 7.5 ns each way, because the bridge sits far away.

4 Clocks, resets and scan
=========================

``clk`` (136 MHz) and ``hclk`` (66 MHz) are asynchronous, and every path between them inside the
block is a synchronized or qualified crossing. ``rst_n`` may be asserted and released at any time and
must stay low for at least 16 ``clk`` cycles. ``ahb_hresetn`` must be released synchronously to
``hclk``, as an AHB-Lite bus does.

For scan, ``scan_en`` selects shift in every scan flip-flop and opens every clock gate. The eight
chains are stitched in the layout: seven on ``clk`` and one on ``hclk``, from ``scan_in[i]`` to
``scan_out[i]``, at 25 MHz. Their lengths are listed in ``build/acq_bank/scan_chains.txt``.

5 Power
=======

The block has one supply pair, VDD and VSS, at 1.2 V nominal, brought in on TopMetal1 straps. The
static IR-drop limit of the specification, 3% per rail, is the block's own share. The chip's grid
down to the straps adds its drop to this, so the chip's budget must leave room for both.
