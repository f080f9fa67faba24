.. ============================================================================
.. 02_first_placement.rst
.. Run 02: first floorplan and placement
.. ============================================================================

=============================
Run 02: first placement
=============================

The netlist of run 01 was taken through the floorplan, scan swap, power grid, global placement,
scan stitching and detailed placement with ``make place`` (flow at commit a2f4605). Timing was read
with ``make timing`` at the slow corner, with 5% OCV, the specification's uncertainty, ideal clocks
and wires estimated from the placement.

===========================  ==================================
Figure                       Value
===========================  ==================================
Core                         2,993.76 x 748.44 um
Utilization                  51.8% at the floorplan, 53.8% placed
Global placement overflow    0.099 (density)
Scan chains                  7 on clk (1,035 to 1,036), 1 on hclk (920)
func, clk                    WNS -0.216 ns, TNS -0.216 ns
func, hclk                   WNS +3.505 ns
shift, clk and hclk          +28.7 and +28.4 ns
Hold, func                   -0.583 ns
===========================  ==================================

The only setup miss is one path inside the CFAR, from ``u_cfar.arrival_power[2][2]`` to
``u_cfar.det_flag``: a ripple comparator of about 22 AND-OR stages (5.7 ns of cells) and one
long-wire buffer. It lies within the 5% of the period allowed at placement, and the CFAR's local
maximum is being split over one more register stage, since the flag has 11 cycles of latency margin.

Every hold miss ends at an SRAM data or address pin, for example:

.. code-block:: text

   Startpoint: g_slice[0].u_slice.g_stage[0].lanes[22]
   Endpoint:   g_slice[0].u_slice.u_sram.u_macro/A_DIN[22]
      0.433   data arrival time
      0.967   library hold time
     -0.583   slack (VIOLATED)

The SRAM needs almost 1 ns of hold at the slow corner. This is left to the clock tree stage, which
taps the SRAM clock pins early and then repairs hold at both corners.

The floorplan and scan check (``make check-floorplan``) passed every item, and refused a DEF with one
SRAM turned to R180 (``make check-floorplan-fails``). The synthesized and placed netlists were
proved equal to the RTL (``make equiv``).
