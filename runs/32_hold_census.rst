.. ============================================================================
.. 32_hold_census.rst
.. Run 32: hold buffers of release 3.0 against release 2.0
.. ============================================================================

========================================================
Run 32: hold buffers of release 3.0 against release 2.0
========================================================

``make route`` and ``make hold-census`` were run on commit f3e2455, whose layout is built for the
160 MHz grade (``CLK_PERIOD=6.25``), and again on commit d970ff1 after the three flow changes of
section 3. The census method is that of run 25: the routed netlist, typical-corner parasitics and
the ``workload`` activity, func mode, propagated clocks.

The table below gives the buffers and distinct endpoints of each class. Release 2.0 is run 25, at
7.35 ns on its own layout.

========================  ===============  ===============  ===============
Class                     Release 2.0      f3e2455          d970ff1
========================  ===============  ===============  ===============
SRAM inputs               49 (49)          2 (2)            2 (2)
Scan data (SCD)           472 (297)        329 (210)        12 (13)
Crossings clk/hclk        0 (0)            0 (0)            0 (0)
Other registers (D)       335 (259)        401 (377)        38 (38)
Clock-gate enables        0 (13)           0 (29)           0 (0)
Output ports              143 (65)         111 (59)         0 (0)
Total                     999 (683)        843 (677)        52 (53)
Area                      7,809 um2        6,525 um2        561 um2
Power at full load        0.154 mW         0.144 mW         0.0007 mW
========================  ===============  ===============  ===============

At f3e2455 the buffers went in at the clock tree (2 SRAM, 29 scan, 129 register), at global routing
(34 scan, 42 register) and at the routed ECO (266 scan, 230 register, all 111 port buffers).

1 Need
======

A scratch copy of the final database of f3e2455 had all 843 buffers removed and was routed again
(incremental global routing and detailed routing, no violations), then extracted and timed as the
flow does. The table below gives, by class, the worst hold slack of the endpoints that the buffers
had served, with and without them, at the fast corner.

====================  =========  ===============  ===============  ================
Class                 Endpoints  With buffers     Without          Misses without
====================  =========  ===============  ===============  ================
SRAM inputs           2          +0.435 ns        +0.336 ns        0
Scan data (SCD)       210        +0.159 ns        +0.030 ns        0
Other registers (D)   377        +0.141 ns        \-0.002 ns       3
Clock-gate enables    29         +0.251 ns        +0.214 ns        0
Output ports          59         +0.158 ns        +0.102 ns        0
====================  =========  ===============  ===============  ================

Without any hold buffer the layout missed hold by 2 ps at three endpoints, ``s_axis_tdata[1]``,
``[2]`` and ``[4]`` into ``u_sample_in.sample_data``, and 11 register endpoints stood under
+0.05 ns. At the slow corner the least slack without buffers was +0.085 ns. Before each repair
the flow's own worst hold slack was already positive: +0.039 ns at the clock tree, +0.050 ns at
global routing and +0.070 ns at the routed ECO.

2 Cause
=======

2.1 The margin and the padding
------------------------------

Every repair kept a margin of 0.1 ns, and the router's hold repair also pads every end whose slack
lies within about twice the margin, although it meets the margin (Denholm-ACQ tools, section
3). The routed ECO found 11 endpoints under 0.1 ns and put in 607 buffers. Of the 225 endpoints that
stood between +0.09 and +0.14 ns before it, 208 were padded, and the endpoints that it padded ended
at a median of +0.201 ns. The same ECO on a copy of the routed database put in 147 buffers with the
margin at 0.05 ns, and 4 at 0.0 ns.

The margin covered a difference between the flow's extraction and sign-off's. The platform's RC
file sets every via to a tenth of the kit's resistance (2.0 ohm in place of 20 on Via1 to Via4),
the databases carried that into the routed extraction, and sign-off sets the kit's values back.
At the fast corner sign-off's hold slack differed from the flow's by -67 to +57 ps on register,
scan, SRAM and clock-gate endpoints. The clock trunk's via stacks took most of it::

   u_cfar.lag_factor[8]/D            flow +0.189 ns, sign-off +0.127 ns
   clock_trunk_4_net                 flow 577 ohm, sign-off 1,194 ohm (summed), equal capacitance

With the kit's via resistance the flow's extraction of the same database agrees with sign-off's
within -11 to +27 ps on every register, scan, SRAM and clock-gate endpoint. On output ports the
flow stays the more pessimistic by 8 to 63 ps, since it takes one reference register for both
corners where sign-off takes the one nearest the mean at each.

2.2 Each class
--------------

**Other registers.** Of the 377 endpoints, 269 were launched by a register on another trunk tap,
79 by an input port and 29 by a register on the same tap. Two taps share only the first part of the
trunk, about 0.27 ns of a 0.9 ns clock path at the fast corner. The 5% derates open a gap of
0.103 ns between early launch (median 0.851 ns) and late capture (0.954 ns), the common path returns
0.027 ns, and the hold uncertainty takes 0.05 ns. A register feeding the next register directly
then has about 0.14 ns of slack without a buffer (median +0.137 ns, least +0.085 ns), which lay in
the padded band. The nominal arrivals of the two registers differ by only 13 ps, so no tap balance
would gain anything. The three misses come from the sample port: the minimum input delay of 0 is
counted from a reference register at 0.844 ns, and ``u_sample_in``'s data registers sit on tap 14
at 0.946 ns.

**Output ports.** All 111 went in at the routed ECO, 107 of them on ``m_axis_tdata``. Its
registers launch at 0.866 ns (early) against the reference register at 0.933 ns (late), the common
path returns 0.022 ns, and clock-to-output plus the port buffer takes about 0.2 ns, so the ports
had +0.102 to +0.153 ns without buffers (median +0.122 ns). The minimum output delay of 0 against
the mean arrival is therefore met with 0.10 ns to spare, and the buffers are padding only.
Sign-off, which takes its reference register at each corner, gave +0.176 ns of output hold at the
fast corner.

**Scan data.** 169 of the 210 endpoints are chain links between registers on different taps, with
the derate gap of the registers. The least slack without buffers was +0.030 ns, from ``scan_in[3]``
into ``u_code_store.code_word[300]``.

**SRAM inputs, clock-gate enables, crossings.** The 1.1 ns SRAM clock lead leaves the SRAM pins
+0.336 ns without buffers. The enables are launched by ports and have +0.214 ns. Hold is false
between ``clk`` and ``hclk``, so no crossing is padded.

2.3 Release 1.0 against release 2.0
-----------------------------------

Both releases were rebuilt from their commits into scratch folders. Commit c4044fc gave run 18's
final DEF again (MD5 25f29edab24b0ed0d284de2b600a4720) and commit 9915652 gave run 25's 999
buffers. With every hold buffer removed as in section 1, release 1.0 missed hold by 9 ps at two
register endpoints and release 2.0 missed nowhere (+0.009 ns at worst). Without buffers release 1.0
had 142 register endpoints under +0.15 ns and release 2.0 had 144, and before the routed ECO 65 and
62 descriptor ports stood under +0.15 ns. The need did not rise, so the rise of the register class
from 183 to 335 and of the port class from 38 to 143 is padding. Release 1.0's routed ECO found 174
endpoints under the margin, among them 55 SRAM data pins, and put 277 of its 1,068 buffers on SRAM
pins and 678 on scan links. Release 2.0's found 16, since the SRAM lead had gone to 1.1 ns, and its
745 buffers went to endpoints that already met the margin, 204 of them on registers and 116 on
ports.

3 Changes
=========

The flow was changed in three commits:

* 75985b9: global routing, detailed routing and the routed ECO set the kit's via resistances after
  the platform's RC file, so that the routed database and its extraction carry them.
* 2b5d811 (with the tool include of 5c2ec70): every hold repair keeps 0.03 ns in place of 0.1 ns,
  and passes an option of the router's own, from the tool include, that pads only endpoints under
  the margin. The margin covers the remaining difference to sign-off of 11 ps.
* d970ff1: the routed ECO aims setup at 0.2 ns in place of 0.05 ns. At 2b5d811 the flow read
  +0.100 ns and sign-off +0.118 ns, and sign-off reads some setup paths up to 44 ps lower than the
  flow.

No tap or tree change was made, because the tree spends no more than 13 ps of nominal skew on the
register class and the derate gap is fixed by the trunk.

4 Results
=========

The table below gives the routed timing of each build from the flow's own extraction
(``timing_routed.summary``) and from the sign-off command's slack and clocks checks
(``signoff run signoff/acq_bank_160.toml --only slack,clocks`` and the same for
``signoff/acq_bank.toml``). The flow at f3e2455 extracted with the platform's via resistance.

=======================================  =========  =========  =========
Figure (ns, or as given)                 f3e2455    2b5d811    d970ff1
=======================================  =========  =========  =========
Flow, clk setup, slow                    +0.085     +0.100     +0.200
Flow, clk hold, slow                     +0.324     +0.129     +0.129
Flow, clk hold, fast                     +0.102     +0.031     +0.031
Flow, hclk hold, fast                    +0.140     +0.059     +0.059
Sign-off 160 MHz, setup, func            +0.160     +0.118     +0.226
Sign-off 160 MHz, setup, shift           +0.548     +0.575     +0.575
Sign-off 160 MHz, hold, slow             +0.406     +0.169     +0.169
Sign-off 160 MHz, hold, fast             +0.119     +0.049     +0.049
Sign-off 160 MHz, output hold, fast      +0.176     +0.160     +0.160
Sign-off 136 MHz, setup, func / shift    +1.260 /   \-         +1.326 /
                                         +0.548                +0.575
Sign-off 136 MHz, hold, fast             +0.119     \-         +0.049
Slack and clocks items, each grade       all pass   all pass   all pass
Design area (um2)                        1,124,522  1,116,259  1,116,437
=======================================  =========  =========  =========

The hold buffers fell from 843 to 52 and their area from 6,525 to 561 um2, and standard-cell power
at full load from 29.096 to 28.958 mW::

   hold_census: 843 buffers, 6524.58 um2, 0.1441 mW of 29.0956 mW    (f3e2455)
   hold_census: 52 buffers, 560.65 um2, 0.0007 mW of 28.9576 mW      (d970ff1)

Of the 52, two went in at the clock tree on SRAM data pins, 44 at global routing on estimates, and
6 at the routed ECO on endpoints under 0.03 ns. No output port and no clock-gate enable is padded.
Sign-off's worst hold is now +0.049 ns at the fast corner in both modes, on a scan link
(``g_slice[1].u_slice.noise_previous[5]`` to ``g_slice[2].u_slice.noise_sum[31]``), where the flow
read +0.051 ns at 2b5d811. On that layout the flow's fast-corner hold differs from sign-off's by
-12 to +25 ps on every register, scan, SRAM and clock-gate endpoint, and by at most -5 ps on the
530 endpoints that the flow puts under +0.15 ns. The worst setup at sign-off moved to
``s_axis_tvalid`` into ``u_code_store.previous_word[11]``, which the routed ECO raised from +0.118
to +0.226 ns.

The clock report (``make clock-report``) reads the kit's via resistance too now. On f3e2455's
layout it gave a ``clk`` register skew of 0.222 ns at the slow corner with the platform's vias and
0.250 ns with the kit's. On d970ff1 it gives 0.293 ns, under the bound of 0.35 ns, and an SRAM
clock lead of 1.021 ns at the slow corner and 0.401 ns at the fast corner.

5 Not checked
=============

The census, the removal copy and the rebuilt releases were timed in func mode only. Shift mode was
judged by sign-off's slack check alone. The removal copy's slacks are the flow's own extraction at
f3e2455, with the platform's via resistance. The sign-off command's parasitics, setup and hold
items were compared with the flow endpoint by endpoint at f3e2455 and 2b5d811 only. Power is the
census's, at full load and the typical corner. No ``make signoff`` or whole sign-off run was made,
and the 136 MHz grade was checked only by its slack and clocks items. The setup difference between
the flow and sign-off on the slices' tap sums (flow about 80 ps lower) was not traced.
