.. ============================================================================
.. 45_h7_clock_trunk.rst
.. Run 45: clock trunk of acq_bank_h7 on the trunk and round the pair
.. ============================================================================

==========================================================
Run 45: clock trunk of acq_bank_h7, taps and fork
==========================================================

Run 42 missed the clock report's insertion bound: ``clk`` reached 2.232 to 2.530 ns at the
registers against 2.5 ns at the slow corner. The trunk script aims every sink at the latest
register mean that any sink has before padding, which was h5's root gate at 2.443 ns, so the
whole tree sits as late as the trunk's slowest leg allows. This run reads that leg and changes the
trunk of ``acq_bank_h7`` alone. ``acq_bank``'s layout is unchanged (final DEF 29b36f52, rebuilt
from the same scripts).

1 Reading of run 42
===================

The clock path to the latest register under h5's root gate was read at the slow corner from the
routed DEF and its extracted SPEF, and the trunk's wires from the DEF. The trunk is seven
``sg13g2_inv_16`` cells 400 um apart along the middle of the core. Its legs run on Metal4 and
Metal5 at the minimum width of 0.20 um without a non-default rule. Each tap stood at its group's
centroid, so every trunk node also drove the spurs to its taps, with the pad cells at their far
end. Node 6 drove seven spurs of 167 to 640 um. Nodes 5 and 6 fell on the pair of SRAMs in the
spine, whose rows the halos remove, and were placed north of it at y = 472 um, so h5's spur crossed
both SRAMs.

======  =========  ============  ==========  ========  =================
Node    Fanout     Load (pF)     Wire (um)   Stage     Arrival (ns)
======  =========  ============  ==========  ========  =================
port    1          0.046         36          0.064     0.064
0       2          0.097         455         0.068     0.132
1       4          0.191         1,071       0.115     0.246
2       2          0.095         490         0.110     0.356
3       4          0.142         846         0.097     0.454
4       6          0.214         1,259       0.118     0.571
5       4          0.230         1,303       0.151     0.723
6       7          0.233         1,749       0.141     0.864
======  =========  ============  ==========  ========  =================

From node 6 the path to h5 went through a ``sg13g2_buf_1`` pad (0.292 ns, into 0.021 pF of spur)
and its tap (0.053 ns) to the root gate at 1.209 ns, whose subtree added 1.27 ns on average. A
400 um leg has about 300 ohm (0.76 ohm/um, from the SPEF), which with the next trunk input of
0.042 pF gives about 13 ps of Elmore delay. The legs' width is therefore not where the time goes.
The load of the spurs is, since it doubles the nodes' load and with it their stage delay.

2 Change
========

Two settings of ``flow/settings.tcl`` select the new trunk for ``acq_bank_h7`` (``tap_sites`` and
``trunk_fork_by``). ``acq_bank`` keeps the old one.

* Each tap stands on the trunk at the point nearest to its group. The node then drives only tap
  inputs (0.008 to 0.022 pF each), and the tap, a ``sg13g2_buf_8`` or ``sg13g2_inv_8``, drives the
  spur. The pads that the script adds at a tap's input stand beside the tap on the trunk, and no
  longer at the far end of a spur.
* Where SRAMs whose halos reach the middle of the core stand on it, the trunk forks at their west
  end (x = 1,841.90 um) into two runs along their north and south sides, 13.78 um outside their
  halos, where its cells and taps have rows. The fork node drives both runs.

3 Results
=========

The layout was built again from the floorplan at commit 0ce433b with the floorplan change of
run 46. It has 9 trunk cells and 23 taps. The trunk now reaches node 6 at 0.692 ns and h5's root
gate at 0.932 ns (run 42: 0.864 and 1.209 ns). Its stage delays are 0.069 to 0.123 ns, with node
loads of 0.063 to 0.203 pF.

The clock report (``make h7-checks``, routed DEF and extracted SPEF) gives:

==========================================  ==========  ==========  ================
Figure                                      Run 42      Run 45      Bound
==========================================  ==========  ==========  ================
Aim of the trunk script                     2.443 ns    2.181 ns    -
clk insertion, slow, min to max             2.232 to    1.996 to    2.5 ns
                                            2.530 ns    2.294 ns
clk register skew, slow                     0.298 ns    0.299 ns    0.35 ns
SRAM lead, slow                             1.102 ns    1.071 ns    at least 0.40 ns
clk insertion, fast, min to max             not         0.860 to    reported only
                                            written     1.027 ns
clk register skew and SRAM lead, fast       not         0.168 and   reported only
                                            written     0.417 ns
hclk insertion, slow / fast, max            0.965 ns /  0.990 ns /  2.5 ns at slow
                                            not written 0.419 ns
Pad cells on the trunk                      154         136         -
Hold buffers (hold census)                  73          46          -
Clock-tree cells, full load                 4.391 mW    4.516 mW    -
Timer's clock group, full load              6.360 mW    6.460 mW    -
Clock cells above every gate                1.448 mW    1.544 mW    -
Standard-cell power, full load              27.960 mW   28.088 mW   29.5 mW
==========================================  ==========  ==========  ================

The clock report passes at both corners:

::

   FIGURE clk_insertion_max_ns 2.294
   FIGURE clk_register_skew_ns 0.299
   FIGURE clk_sram_lead_ns 1.071
   clock_report: slow corner, clk period 7.350000 ns
   clock_report: all passed

The insertion bound now holds with 0.206 ns to spare, so the entry in ``signoff/pending`` goes.
Hold repair inserted fewer buffers (46 against 73). A likely reason is the smaller insertion, since
the 5% OCV derate applies to less clock delay on each side of a hold check; this was not analysed
path by path. The clock network takes 0.1 mW more.
The fork's second run and the taps' spurs add wire, so the trunk part rises from 1.448 to 1.544 mW.
Fewer pads (0.488 against 0.549 mW) offset only part of that. Full-load power stays within its
bound, and idle and two of seven stay within theirs (run 46's layout, ``make h7-checks``: 6.8%
and 39.7%).

The placement that this run used differs from run 42's by the floorplan change of run 46, and
h5's subtree depth varies with placement. In three placements built with taps on the trunk but
without the fork (run 46, trials A to C) the aim was 2.244, 2.149 and 2.340 ns, and the insertion
at most 2.355 and 2.424 ns in the two that were extracted (A and C). This run's placement is trial
C's (placed DEF ef5f9318 in both), so the fork alone took the aim from 2.340 to 2.181 ns and the
insertion from 2.424 to 2.294 ns.

4 Sign-off
==========

The sign-off command ran on this layout (commit 29a804c, routed DEF 4e33075f)::

   signoff run signoff/acq_bank_h7.toml -j 6 --out build/signoff/h7_dev45
   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.5978, recorded as 0.43379 (within 0.147)
   SIGNOFF FAIL acq_bank_h7 (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

Every other check passed. Setup slack at the slow corner is +0.598 ns in func and +0.604 ns in
shift (run 42: +0.478 and +0.434 ns), hold slack +0.036 ns at the fast corner and +0.124 ns at
the slow one (run 42: +0.046 and +0.141 ns), the sign-off's own clock skew 0.296 ns and its mean
``clk`` arrival 2.119 ns at the slow corner, IR drop 0.073%, and standard-cell power at the
sign-off workload 27.67 mW (goal 29.5). The record check fails only because setup slack moved by
more than 2% of the period from run 42's recorded figure. The clean-checkout sign-off records the
new figures (run 49).

5 Not done
==========

A wider trunk wire was not tried, since the reading gives it about 13 ps a leg. The depth of the
slices' subtrees (1.12 to 1.40 ns in these runs), which is the tree builder's below three levels of
clock gates, was not changed.
