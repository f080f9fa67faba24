.. ============================================================================
.. release.rst
.. Release 1.0 of the acq_bank block
.. ============================================================================

=========================================
Denholm-ACQ acquisition bank: release 1.0
=========================================

1 Release
=========

Release 1.0 of ``acq_bank`` is the design of commit c4044fc, with the RTL frozen at bf4611b, the
exact 4:1 outline and the spine clock trunk. The tag ``v1.0`` marks the commit that adds this
document and the records of its sign-off runs. Between c4044fc and the tag only documents, run
records and the unit picture changed. The RTL, testbench, constraints, flow scripts, sign-off
configuration and recorded figures are those of c4044fc.

Two runs signed it off, both from a clean checkout of c4044fc with an empty build folder:

=====  =====================================================  ===============================
Run    Command                                                Verdict
=====  =====================================================  ===============================
16     ``make signoff`` (layout to GDS, views, own checks,    SIGNOFF PASS, 30 checks passed,
       the whole sign-off with the kit's extra DRC rules)     4 not applicable
17     ``signoff run signoff/acq_bank.toml --release``        SIGNOFF PASS, 30 checks passed,
       on the build of run 16                                 4 not applicable
=====  =====================================================  ===============================

The release run applies the release bars, under which nothing may be open, and leaves out the
kit's extra DRC rules for a block of over 10,000 cells; run 16 ran them. Runs 16 and 17 are
recorded in the run records.

2 Figures
=========

The main figures of run 16 are given below. Power is at the typical corner with the testbench's
activity.

=======================================  ==============================================
Figure                                   Value
=======================================  ==============================================
Die, core                                3,084.48 x 771.12 um, 3,031.68 x 725.76 um
Cells (synthesized)                      36,602
Setup, slow corner, func / shift         +0.770 / +0.363 ns
Hold, fast / slow corner                 +0.095 / +0.342 ns
Register skew, clk / hclk, slow          0.284 / 0.101 ns
SRAM clock lead, slow                    0.778 ns
Standard cells, full load                35.844 mW
Two of six, idle                         42.2%, 5.1% of full load
Static IR drop                           0.076%
DRC, LVS, antennas                       0, pass, 0
Throughput, latency                      32.00 cycles per sample, 73 cycles
=======================================  ==============================================

3 Closed and open
=================

Closed in this release: the exact 4:1 outline at 52% of the frozen instance area, the spine clock
trunk with each slice SRAM on its own copy of the slice's clock gate, the removal of cells that
drive nothing, the directed testbench run of the CFAR's factor queue, one scan budget per mode, the
shared logic's power inside the plan's allowance (16.3%), and the hand-off views below.

Open in this release:

* The cell count is 36,602, 22% above the requirements' "about 30,000" (listed in
  ``signoff/pending``; specification, section 10).
* The block has no metal fill, and the sign-off command does not check density. Every layer but
  GatPoly is under the kit's minimum, which the chip's fill step must add (integration notes,
  section 5).
* The two SPEF files are one nominal extraction with the capacitance scaled by 1.12 and 0.88.
* The Liberty views' clock-to-output arcs leave out the 5% OCV derate, which the chip must apply
  (run 14).
* Five mutant survivors change no output under any input that the specification allows (run 04).
* The SRAMs are black boxes in DRC and LVS, and the equivalence proof rests on random cycles for
  249 of 25,714 compare points.

4 Hand-off views
================

``make handoff`` builds the views from a clean checkout and gathers them into
``build/acq_bank/handoff/`` with ``MANIFEST.txt``, which gives each file's size, SHA-256 and the
commit. The folder holds the GDS, the LEF abstract, the Liberty views at the slow and fast corners,
the scan-inserted and routed netlists, the SPEF at both corners, the SDC of the func and shift
modes, and the three power reports (full load, two of six, idle) with their summary. The
integration notes say how the chip uses them.
