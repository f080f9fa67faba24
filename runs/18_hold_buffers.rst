.. ============================================================================
.. 18_hold_buffers.rst
.. Run 18: hold buffers of release 1.0 by endpoint class
.. ============================================================================

=====================================================
Run 18: hold buffers of release 1.0 by endpoint class
=====================================================

The layout of run 16 was rebuilt from commit f018f6e, whose RTL, constraints, flow, power scripts
and Makefile equal those of commit c4044fc, the commit of release 1.0. The two commits differ only
in documents and run records. The rebuild's routed power equals that of run 16 (35.844 mW of
standard cells at full load, idle 5.1%, two of six 42.2%, shared logic 16.3%), and its final DEF
has the MD5 digest 25f29edab24b0ed0d284de2b600a4720. Nothing in the design was changed.

``scripts/hold_census.tcl`` was run with the timer on the routed power folder of that build: the
netlist written from the final DEF, the typical-corner parasitics and the pin activity of the
``workload`` run, the same files that ``scripts/power.tcl`` reads, in func mode with propagated
clocks::

   HOLD_BUILD=build/acq_bank HOLD_REPORT_DIR=build/acq_bank/reports \
       sta -threads 4 -no_splash -exit scripts/hold_census.tcl

The layout holds 2,031 hold buffers (instances named ``hold*``). Together they take 17,353 um2,
1.9% of the 901,100 um2 of standard cells, and 0.254 mW at full load, 0.71% of the 35.843 mW of
standard-cell power. Half of that power is in the buffers on scan data, which toggle in func mode
with the flip-flop outputs they hang on.

1 Classes
=========

Each buffer's output is followed with the timer's fanout, through the rest of its hold chain and
through logic where the chain feeds a gate, to the timing endpoints that it reaches. Each endpoint
takes one class by its pin:

* SRAM inputs: a pin of an ``RM_IHPSG13_1P_64x64_c2_bm_bist``.
* Scan data: the ``SCD`` pin of an ``sg13g2_sdfrbpq`` flip-flop.
* Other registers: the ``D`` pin of a flip-flop.
* Output ports: a block output (``m_axis_tdata``, ``m_axis_tvalid``, ``scan_out``), which the four
  planned classes did not cover.

The crossing test overrides the pin class. The launching clocks of a buffer are those of every
start point in its fanin (the clock pin of a register or SRAM, or the clock of a port's input
delay), and the capturing clock is that of the endpoint's register or SRAM, or of a port's output
delay. An endpoint is a crossing when every launch that reaches it through its hold buffers is on
the other clock. An endpoint launched from both clocks keeps its pin class and is listed apart. A
clock, enable or reset pin, or an endpoint with no single capturing clock, is left unclassified,
and the census then fails.

A buffer that serves several classes is counted once, under the first of them in the order SRAM
inputs, other registers, output ports, scan data, crossings. The table gives the buffers by that
rule, the distinct endpoints of each class, Liberty cell area (equal to the LEF's for all five
cells) and power at full load. The power of a buffer is its internal and leakage power and the
switching power of the net that it drives, as ``report_power -instances`` gives it.

=====================  =======  =========  ==========  ==========
Class                  Buffers  Endpoints  Area (um2)  Power (mW)
=====================  =======  =========  ==========  ==========
SRAM inputs                754        393    7,177.77      0.0184
Scan data (SCD)          1,056        818    8,188.39      0.1257
Crossings clk/hclk           0          0        0.00      0.0000
Other registers (D)        183        144    1,710.98      0.1085
Output ports                38         23      275.79      0.0012
Total                    2,031      1,378   17,352.92      0.2538
=====================  =======  =========  ==========  ==========

The SRAM endpoints are 392 data pins (``A_DIN``) over all seven SRAMs and one address pin
(``g_slice[1]``'s ``A_ADDR[5]``, behind one dlygate4sd2_1). No hold buffer serves ``A_BM``,
``A_WEN``, ``A_MEN`` or ``A_REN``. The SRAM class holds 219 of the 342 delay cells, so it carries
41% of the area with 37% of the buffers.

76 buffers serve two classes and none serves three. In 68 of them a register output feeds both a
``D`` pin and the next scan cell's ``SCD`` pin, and in 8 a net feeds an SRAM data pin and a scan
cell. Twelve buffers reach their endpoints through a logic gate (11 of them SRAM data pins, one
``u_estimator.skid_valid``).

No endpoint is a crossing. The constraints make hold false between ``clk`` and ``hclk``, so no
repair pads a crossing, and the synchronizer first stages have no hold buffers. One endpoint is
launched from both clocks: ``u_ahb_regs.samples_copy[28]``, captured on ``hclk`` and reached
through ``hold13702`` (buf_1, routed ECO) from registers on both clocks. It is counted with the
other registers.

The buffers came from the three hold repairs of the flow as the next table shows. A buffer belongs
to the first of the clock-tree, global-route and final DEFs that holds it. The routed ECO's 1,068
compare with the 1,033 that run 06 recorded for the same stage on the earlier outline.

============  ====  =====  =========  =====  =====
Stage         SRAM  Scan   Registers  Ports  Total
============  ====  =====  =========  =====  =====
Clock tree     261    214         81      0    556
Global route   216    164         27      0    407
Routed ECO     277    678         75     38  1,068
============  ====  =====  =========  =====  =====

2 Checks
========

The census stops with exit status 1 on a missing input file, on a hold buffer pin without activity
or output without parasitics, on a buffer that is not in the final DEF, on a buffer or endpoint of
no class, and when the buffers classified differ in number from the ``hold*`` instances. On this
layout it reported::

   Hold instances in the netlist       2031
   Hold instances in the final DEF     2031
   Buffers classified                  2031
   Unclassified                        0
   hold_census: 2031 buffers, 17352.92 um2, 0.2538 mW of 35.8428 mW

The same 2,031 instances sum to 0.2538 mW in the instance report of the routed power run. The
census was seen to fail on a copy of the routed folder without the activity file, and on a copy in
which a clock-tree leaf inverter was renamed to a hold name. In that copy the buffer ahead of a
status synchronizer's first stage was renamed too, and its endpoint came out as a crossing::

   hold_census: FAIL missing input .../hold_probe/power_routed/workload.pins.saif
   hold_census: FAIL 7 unclassified, first u_ahb_regs.ahb_hrdata[24]$_SDFF_PP0_/CLK has no class (sg13g2_sdfrbpq_1/CLK)
     hold_probe_clock serves no classified endpoint
   hold_probe_crossing sg13g2_buf_1 final register crossing+register clk logic 7.2576 ...

3 Not checked
=============

No buffer was removed, and no hold slack was computed without a buffer, at either corner or in
shift mode, so the census does not say which buffers the design still needs. A removed buffer
would not save all of its figure, since its driver would then drive the wire. Power is given at
full load and the typical corner only. The classes follow the netlist's connections: false paths
and case analysis do not prune the fanout or the fanin, and only the clocks decide a crossing. The
rebuilt DEF was compared with run 16 through its power figures only, because run 16 recorded no
digest.
