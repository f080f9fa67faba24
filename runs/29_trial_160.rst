.. ============================================================================
.. 29_trial_160.rst
.. Run 29: trial of the release 2.0 RTL at 6.25 ns
.. ============================================================================

================================================
Run 29: trial of the release 2.0 RTL at 6.25 ns
================================================

The 160 MHz grade runs ``clk`` at 6.25 ns on release 2.0's die and pins (specification, section
11). This run timed release 2.0's routed layout at 6.25 ns, then built the release 2.0 RTL anew at
6.25 ns from synthesis to routing, with the pins placed from the table of release 2.0's DEF
(``flow/pins.txt``, commit fff9453), and read where it misses.

1 Release 2.0's layout at 6.25 ns
=================================

The routed database of run 26 was read with its slow-corner SPEF and the SDC at 6.25 ns, in the
func mode. It misses setup by 0.307 ns on 202 ``clk`` endpoints, 21.7 ns in all. The table below
sorts them by the registers at both ends.

===========================================================  =========  ==========
Class (start to end)                                         Endpoints  Worst (ns)
===========================================================  =========  ==========
Detection queue word 1 to the divider's remainder and flags  17         -0.307
Slice tap operands to the tap sums                           26         -0.280
CFAR operand to the threshold product                        6          -0.267
Slice squarer to the lag power                               24         -0.264
Derotator enables to the phase accumulators                  6          -0.249
``s_axis_tvalid`` to the code store's copy gate and writes   3          -0.225
Slice lag power and noise sum to the noise registers         71         -0.224
Configuration crossing counters to the snapshot copies       13         -0.222
Other (code store window, sample register, CFAR records)     36         -0.196
===========================================================  =========  ==========

Every class sits on a path that release 2.0 placed and sized for 7.35 ns. None is an SRAM read:
the 1.02 ns clock lead leaves those paths 1 ns at 6.25 ns (specification, section 11.3).

2 Built anew at 6.25 ns
=======================

With ``CLK_PERIOD=6.25`` the flow ran from synthesis on. Routed, the flow's own extraction gave
+0.177 ns of setup at the slow corner and +0.134 ns of hold at the fast corner, with every pin at
its release 2.0 position (``make check-pins``: 184 pins as in the table). The sign-off command's
slack check on this layout passed the func mode at all three corners (setup +0.244 ns at the
slow corner) but failed shift::

   fail setup/shift/slow_1p08V_125C: -1.0908 ns (at least 0), scan_en to
        u_ahb_regs.code_word[13].code_lane[0].value[1]$_DFF_P_/SCE; 1060 of 22820 endpoints miss

``scan_en`` is timed from the mean ``clk`` arrival at the registers (2.34 ns here), plus its 3 ns
budget, and reaches the ``hclk`` flip-flops under the crossing bound of one func period. At 7.35 ns
that left its buffer tree 1.66 ns, and at 6.25 ns only 0.56 ns, which no tree across the die
meets. The shift budget of ``scan_en`` is the project's own (the locked limits leave it out), so it
became 3 ns at 7.35 ns and 1.9 ns at 6.25 ns, which leaves the tree the same 1.66 ns at both grades.
The next build gave +0.148 ns (flow) and the shift mode passed.

3 Size
======

The same RTL synthesizes to 31,584 cells at 6.25 ns and to 30,902 at 7.35 ns, over the size target
of 31,500 by 84. A census that keeps the hierarchy differs by only 122 cells between the periods
(33,049 and 32,927). The synthesis report names the change: at 6.25 ns the slices' 14 x 14
squarers, their 35-bit noise adders and four 26-bit power adders are built in their fast forms.
Trial syntheses with one class of paths at a time left unconstrained, not designs, showed where
the cells go: the slices' squarer and power add cost about 230 cells, the noise add about 30, and
both together 450. Synthesis varies by a few hundred cells between small edits of the text, so no
single trial settles less than that.

Two RTL forms of the slice's power stage were tried and dropped, because neither gave fewer
cells:

* The in-phase square added into the quadrature square's own sum, so that the power needs no adder
  after the product: 31,655 cells.
* The power register cleared when the correlation is done and then adding the two squares one per
  cycle, so that no add follows the squarer (the CFAR takes the power three cycles later): 31,875
  cells, although every slice operator came out in its small form.

The synthesis's own search over four draws (31,604 cells) and its area goal (31,614 cells) gave no
fewer either. Run 30 takes the cells out of the staging registers instead.
