.. ============================================================================
.. 05_clock_tree_and_route.rst
.. Run 05: clock trees, routing and the first routed timing
.. ============================================================================

========================================================
Run 05: clock trees, routing and the first routed timing
========================================================

The placed design of the RTL at bf4611b was taken through the clock trees, repair, global and
detailed routing, fill and the GDS. Four decisions came out of it.

SRAM clock taps. The first tree (sink clusters of 8, a skew bound of 0.15 ns) gave ``clk`` 7,256
sinks on 2,582 buffers in 16 levels, with insertion delays of 1.94 to 2.14 ns. The SRAM clock pins
landed with the registers, so hold into the SRAMs was still -0.24 ns at the fast corner and
-0.58 ns at the slow corner before repair. Each SRAM clock pin was then moved to an earlier tap of
its own branch, through a buf_8 beside the tap's driver, which put the SRAM pins 0.49 to 0.66 ns
ahead of the register mean (2.237 ns). The slice root gates bound how far up a slice SRAM can go,
so the plan's 0.8 ns was not reached, and hold repair covers the rest.

Scan enable in repair. With the func mode's case analysis the repair saw ``scan_en`` as a
constant and shrank its buffer tree, and the shift mode then failed setup by 1.95 ns from
``scan_en`` to a slice's tap gate through a chain of buf_1 cells. The ``scan_en`` tree is now kept
during the func repair and repaired alone in the shift mode afterwards.

Routing layers. Signals route on Metal2 to Metal5, with global-route capacity adjustments of 0.65,
0.50, 0.15 and 0.15. Global routing ended with one gcell edge over its adjusted capacity and free
tracks left (Metal2 32%, Metal3 30%, Metal4 18%, Metal5 22% used), and detailed routing with 0
violations. The router cured 73 antenna violations and check_antennas found none.

The first routed timing, extracted with the kit's rules, and sign-off's own figures on it:

=====================================  ============  ============
Figure                                 Flow          Sign-off
=====================================  ============  ============
clk setup, slow                        -0.056 ns     -0.0755 ns
clk hold, fast                         +0.073 ns     +0.050 ns
hclk setup, slow                       +2.368 ns
Ports without a buffer                               88
=====================================  ============  ============

.. code-block:: text

   FAIL slack: setup func slow -0.0755 ns
        g_slice[5].lag_power[15] -> u_cfar.side_high_greater[4]
        _41885_ (a221oi_1) drives 0.115 pF at 2.27 ns slew
   FAIL electrical: port_buffers, 88 ports meet logic with no buffer

The failing path is the long wire from a far slice to the CFAR, driven by a weak AND-OR cell that
global-route repair did not buffer. The fixes went into run 06: port buffers after scan stitching,
in the shift mode so that the scan ports are buffered too, and a scripted timing ECO on the routed
database with extracted wires at each corner (setup margin 0.05 ns, hold margin 0.10 ns), followed
by incremental global and detailed routing.
