.. ============================================================================
.. design_review.rst
.. Review findings on the plan and their cover
.. ============================================================================

=========================================
Denholm-ACQ acquisition bank: plan review
=========================================

1 Findings
==========

The plan was read against the requirements by reviewers who had no part in it, working concrete
cases through it. Each finding below gives the failing case, its severity, the fix now in the
specification, and the testbench run (``test=NAME``) or flow run that covers it. Runs that do not
exist yet are marked open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A slice's root gate stays closed during reset, so its synchronous fill counter and
       threshold state keep power-up values and it reports over random SRAM words after an enable.
     - high
     - Each domain's reset forces every clock-gate enable of the domain on.
     - ``test=reset_compute`` (reset while idle, then enable, no early detection); gate-level
       runs from random starts (run 08, gatesim 20 of 20).
   * - R2
     - A synchronized fabric reset leaves the slave in reset two cycles after the bus, so a write in
       the first cycle after release gets OKAY and is lost. An APPLY during a compute reset got OKAY
       and was dropped.
     - high
     - ``ahb_hresetn`` is synchronous to ``hclk`` and used directly. APPLY and SNAPSHOT get ERROR
       while the compute reset status is set.
     - ``test=reset_fabric`` and ``test=reset_compute`` (access in the first cycle after each
       reset; APPLY during a compute reset).
   * - R3
     - A configuration write right after APPLY saw busy still clear and changed a register inside
       the compute side's copy window. A read right after a write returned the old value.
     - high
     - APPLY sets busy in its own data phase. Read data are forwarded from the write data.
     - ``test=ahb`` (APPLY then write gets ERROR; write then read of the same word).
   * - R4
     - At full rate there is no idle cycle for a load, and a load on an arbitrary edge makes the
       first affected sample unknowable.
     - medium
     - The load happens on a sample-acceptance edge without an idle cycle, and the apply sample is
       readable in APPLIED_SAMPLE.
     - ``test=apply`` (bit-exact from the recorded sample, ``cycles_per_sample`` still 32).
   * - R5
     - ``scan_en`` held constant in both modes, so its edges into the scan flip-flops and clock
       gates were never timed.
     - medium
     - In the shift mode ``scan_en`` is a timed input on both 40 ns clocks.
     - Sign-off timing in the shift mode on the routed layout (run 08: setup +0.626 ns, hold
       +0.109 ns); ``make scan-sim`` through all eight chains of the routed netlist.
   * - R6
     - The latency table left out the acceptance-to-frame edge, the transfer of far slices to the
       centre and a stepped local maximum, and reached 80 to 83 cycles.
     - medium
     - The table counts edges and reaches 76. All hypotheses are tested in one cycle.
     - ``FIGURE detect_latency_cycles`` of ``test=workload``, held to 84 by the goal
       bench_detect_latency_cycles.
   * - R7
     - With strict tests on two sides and non-strict on the other two, an L-shaped plateau gives
       two detections.
     - low
     - The specification (section 2.6) states the rule and that it gives one detection per plateau
       along one axis only.
     - ``test=ties`` (plateaus along lags and hypotheses, edge hypotheses).
   * - R8
     - Shared logic was estimated at 17 to 19 pJ a cycle against an allowance of about 19 pJ, so
       two of six hypotheses came to 46 to 54% of full load.
     - high
     - One-hot code window selector, code bus held beyond the last enabled slice, every flip-flop
       gated but synchronizers and port handshakes, and a power budget for each shared unit.
     - Power of ``test=workload``, ``test=partial`` and ``test=idle`` on the synthesized netlist
       (run 03), and on the routed layout (run 07: two of six 42.4%, idle 5.5%, shared logic 17.7%
       against 17.5%, listed as open).
   * - R9
     - H = 7 is chosen whenever H = 6 synthesizes under about 27,500 cells, and four SRAMs do not
       fit one row.
     - medium
     - With H = 7 the seventh slice's SRAM sits in the spine beside the queue SRAM.
     - The sizing decision from the first synthesis (run 01, specification section 10): the rule
       gives H = 5 and H stays at 6, so the spine keeps only the queue SRAM.
   * - R10
     - 9.1 um2 per non-flop cell underestimates IHP cells, so the die estimate is too small.
     - low
     - The estimate uses 11 to 12 um2 per cell, and the outline follows the synthesized area.
     - Area of the first synthesis (run 01: 18.85 um2 per cell on average) and the outline
       derivation (specification, section 9).
   * - R11
     - Software applies before the channelizer starts. The load waits for a frame start that never
       comes, so busy stays set and every configuration write gets ERROR.
     - high
     - With no sample accepted for 64 cycles, the load happens as soon as the request arrives, and
       the apply sample is the next sample's count.
     - ``test=apply`` (apply with no input completes).
   * - R12
     - After an enable, lags up to 510 include SRAM words not written since the enable, and they
       entered the first noise sum, so the first threshold came from random memory contents.
     - high
     - A lag is valid only when its whole window was derotated since the restart. Noise periods
       count from the first valid lag, and a lag is armed only in period 1 or later.
     - Gate-level runs from three random starts and all ones, memories included, on the
       synthesized and routed netlists (run 08, gatesim 20 of 20); ``test=reset_compute``.
   * - R13
     - A fabric reset during an apply clears the configuration registers while the compute side may
       still load them, so it loads zeros or a mix. With no apply pending, a request left high looked
       like a new request after reset.
     - high
     - Four-phase level handshakes. The configuration clears three ``hclk`` cycles after the
       request drops, which outlasts the compute side's last possible load, and a transfer that
       arrives earlier gets wait states. After a compute reset the compute side waits to see the
       request low before it can load.
     - ``test=reset_fabric`` (fabric reset with an apply pending).

2 Findings on release 1.0
=========================

The release was read again before the first change after it. The findings below follow the same
form as those on the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R14
     - The documents named release 1.0 by a tag that the repository does not carry, so a reader
       could not find the release from them.
     - low
     - Every release is named by the commit of its design, and no document mentions a tag.
     - Release notes, sections 1 and 2, and the README.
   * - R15
     - Release 1.0 carries 2,031 hold buffers, 4% of its 49,002 placed cells, and no record said
       which endpoints they serve, so a later power and area recovery had nothing to start from.
     - low
     - A census sorts them by the endpoints they serve (SRAM inputs, scan data, crossings, other
       registers and output ports), with their area and power at full load. The design is unchanged.
     - ``make hold-census`` (run 18).

3 Findings on release 1.1
=========================

Release 1.1 was read again before the recovery of release 2.0. The findings below follow the same
form. R20 was found during that recovery.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R16
     - ``flow/idle_cells.tcl`` can visit a cell it has already removed, when a removal leaves that
       cell's driver without a load and the driver's older queue entry comes up later. The ECO
       stage of release 1.1 crashed on it, and release 1.0 never met the case.
     - medium
     - The queue holds instance names and skips a name whose cell is gone.
     - ``make idle-cells-test`` on a netlist with a chain of cells that end in nothing, and
       ``make idle-cells-test-fails``, which shows the script of 849180a failing on it.
   * - R17
     - The ECO stage of release 1.1 repeated the floorplan check's rule for cells that drive
       nothing, in a second copy that could drift from the first.
     - low
     - The ECO build left main with the fold of release 1.1, so the rule stands once, in
       ``flow/idle_cells.tcl``, which the floorplan check's rule mirrors.
     - ``duplicates`` on the tree of release 2.0 (release notes, section 4).
   * - R18
     - 754 hold buffers sat on 392 SRAM data pins in release 1.0, although the SRAM clocks led the
       registers by 0.78 ns, and no record gave a cause.
     - medium
     - The 0.78 ns lead is a slow-corner figure. At the fast corner the trees are 2.4 times quicker
       and the derates take 0.09 ns, which leaves 0.25 ns against the SRAMs' data hold of 0.37 to
       0.41 ns, and the flow's 0.1 ns hold margin then padded 231 of 448 data pins. The lead is now
       1.1 ns at the slow corner.
     - Run 24, section 3, and the hold census of release 2.0 (run 25): 49 buffers on SRAM inputs.
   * - R19
     - Once the gap flag patch was folded into the RTL, the ECO build of release 1.1 had nothing
       left in main to test it against.
     - low
     - The ECO build left main. Releases 1.0 and 1.1 rebuild from their commits, and the gap flag
       mutants run on the folded RTL.
     - Release notes, section 3; ``make gap-mutants``.
   * - R20
     - The testbench's twelve runs passed a shared staging-word selector that gives the wrong word
       to the merged tap cycle when a sample is accepted one cycle after a frame's end. The wrong
       lag power never reached a descriptor, so a port trace passed it too.
     - medium
     - The selector was not taken into the RTL. The trace check now also compares the slices' lag
       bundle at every ``lag_done``. The testbench is locked, so the directed run is in the
       project's own frame spacing bench, an extra bench of the sign-off's coverage and mutant
       checks. It accepts every word-start sample 33 edges after the previous one and puts a peak
       on the lags whose merged tap falls in that cycle.
     - ``make trace-compare``: the broken selector differs in run ``factor_queue`` (run 23,
       section 3). Run ``word_gap`` of the frame spacing bench, ``make frames-bench``, which
       fails on the shared selector (fault ``staging_selector_shared``).

4 Findings on the 160 MHz grade
===============================

The specification's section 11 was read against the requirements by a reviewer who had no part in
it, working concrete cases through it. R21 to R28 are that review's findings. R29 to R33 were found
in a reading of release 2.0's records, testbench and flow before the work on release 3.0 began.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R21
     - ``scan_en`` is timed from the mean ``clk`` arrival, about 2.34 ns, plus its 3 ns budget, and
       reaches the ``hclk`` flip-flops under the crossing bound of one func period. At 6.25 ns that
       leaves its tree 0.56 ns, and shift setup failed by 1.09 ns on 1,060 endpoints.
     - high
     - The shift budget of ``scan_en`` is the project's own: 3 ns at 7.35 ns and 1.9 ns at
       6.25 ns, which leaves the tree 1.66 ns at both grades (specification, section 11.2).
     - Run 29, section 2; each grade's sign-off, slack in shift mode.
   * - R22
     - The release 2.0 RTL synthesized at 6.25 ns gives 31,584 cells, over the size target of
       31,500, and the section gave no budget for it.
     - high
     - The staging words of each slice take fixed roles, so the SRAM write takes a 2:1 selector:
       30,716 cells at 6.25 ns.
     - Run 30; ``synth_cells`` goal in both grades' sign-off.
   * - R23
     - Two of six stood at 44.0% in release 2.0. Power added to logic that runs at partial load
       reaches 45% at 0.54 mW, and repair at 6.25 ns or a tighter tree could add that much.
     - medium
     - The section budgets 0.5 mW of such power, and the routed power is measured by unit at
       both grades.
     - ``make power-routed`` at both grades (run 33): two of six takes 12.759 of 28.958 mW at
       160 MHz, 44.1%, as in release 2.0 within 0.1 point.
   * - R24
     - The project's power runs simulated the testbench at its default 7.35 ns, so a 160 MHz figure
       would have been 136 MHz activity.
     - medium
     - Each power folder has its grade's period, which the activity run passes to the testbench
       and the power analysis to the SDC.
     - ``make power-routed``: ``power_routed`` at 6.25 ns and ``power_routed_136`` at 7.35 ns.
   * - R25
     - The skew bound read 0.31 ns in the text and 0.35 ns for 136 MHz in the table, and the clock
       report still held 0.35 ns.
     - low
     - One layout serves both grades, so the bound is 0.31 ns at both.
     - ``make clock-report``, which runs at both periods.
   * - R26
     - The table of port budgets left out ``s_axis_tready``, ``m_axis_tready`` and the clock-gate
       enables that the sample acceptance reaches in the same cycle.
     - low
     - Rows added, with the gates' lead over the register mean.
     - Each grade's sign-off, slack and port budgets.
   * - R27
     - The interface document still gave ``clk`` as 136 MHz, and the SDC fell back to 7.35 ns when
       no grade was named, while the layout is built at 6.25 ns.
     - low
     - The interface document gives 136 or 160 MHz, and the SDC stops when ``CLK_PERIOD`` is
       missing.
     - Every make target and sign-off mode names its grade; a reader without one stops.
   * - R28
     - A compute reset that begins while a snapshot's acknowledge crosses to ``hclk`` can clear the
       copies as the fabric side takes them, so counters valid reads 1 with cleared counts for one
       ``hclk`` cycle. The same holds for APPLIED_SAMPLE. This stands in every release.
     - low
     - Releases 1.0 to 3.0: documented in the interface document, section 5.1. Release 3.1: the
       copies' clock gates no longer open on the compute reset, so a copy is held from its load
       until the next request is taken (specification, section 12), made as a metal-only change
       of the 3.0 layout (run 35).
     - The compute reset bench (``make resets-bench``, an extra bench of both 3.1 sign-off
       configurations) places 872 snapshot and 1,409 apply resets at 6.25 ns over every order of
       ``clk`` and ``hclk`` edges. Release 3.0's RTL fails it in this window
       (``make resets-bench-fails``, fault ``copies_cleared_by_reset``); 3.1's RTL, its netlist
       and the ECO's routed netlist pass (run 35).
   * - R29
     - Two mutants that drop the first three or four busy terms of a slice's root gate enable
       (``pipeline_busy``), in slices 4 and 1, survived the testbench and were taken for changes
       without effect (run 26, section 3). The root clock then closes in the cycle after a frame
       when no frame follows, and the slice loses its merged tap.
     - low
     - Both survivors fail ``word_gap``. Run ``frame_drain`` puts a peak on each hypothesis and
       pauses the frames for 7 to 12 cycles after it, so that a root gate that closes at any stage
       of the drain leaves the previous lag's power at ``lag_done``. ``read_pending``,
       ``operand_active`` or ``power_done`` dropped alone changes no output, since another busy term
       covers the first two in every cycle after a frame, and the noise sum then waits for the next
       frame with the same operands.
     - Runs ``word_gap`` and ``frame_drain``, and the sign-off's mutant check with the extra bench.
   * - R30
     - The record of run 22 gave the synthesis tool's own command line, which belongs only in
       ``tools/``.
     - low
     - ``make census`` runs the census (``tools/tools.mk``), and the record names the target and
       points to the tool notes.
     - Run 22, section 1; ``make census``.
   * - R31
     - Hold buffers on other registers rose from 183 to 335 and on output ports from 38 to 143
       (runs 18 and 25), and no record gave a cause.
     - medium
     - Nearly all were padding: the router pads every end within about twice its margin, and the
       0.1 ns margin covered the platform's via resistance, a tenth of the kit's. The routed
       stages now take the kit's vias, the margin is 0.03 ns and only ends under it are padded.
     - Run 32: 843 buffers down to 52, with sign-off hold of +0.049 ns at the fast corner.
   * - R32
     - ``flow/scan_stitch.tcl`` and ``scripts/check_floorplan.tcl`` each walked a flip-flop back to
       its clock source, in two copies that could drift apart.
     - low
     - One walk in ``flow/clock_source.tcl``, which both source.
     - The stitched DEF and the chains came out identical before and after, and the floorplan
       check printed the same lines; ``duplicates`` finds no copy of the walk.
   * - R33
     - The ``clk`` register skew of release 2.0, 0.329 ns, stood 21 ps inside its bound of
       0.35 ns, which no document had derived for a faster clock.
     - low
     - The bound is derived for 6.25 ns as 0.31 ns (specification, section 11.1), and holds at
       both grades on the one layout.
     - ``make clock-report`` at both periods (run 31).

5 Findings on release 3.0
=========================

The findings below were made in a reading of release 3.0's records, flow and CI before the work on
release 3.1 began, and in the work on it. R28, of the review of the 160 MHz grade, is closed in
release 3.1 (section 4).

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R34
     - CI took from half an hour to over an hour, nearly all of it in the equivalence proof of the
       netlist built at 6.25 ns, whose budget of 7,200 s was two thirds of CI's limit of 180
       minutes. A proof that runs out of budget fails, so a slow machine could block a landing.
     - medium
     - The equivalence checker searched on one thread, since the job named no thread count. The
       job now names the Makefile's ``THREADS``, and the same proof took 28 to 35 s on eight
       threads in most runs, against 1,356 s to over 3,400 s on one. One run took 1,353 s, so the
       proof now runs in up to four attempts of 300 s, each drawn anew.
     - Three recorded CI runs of 384, 417 and 623 s (run 36).
   * - R35
     - Mutant 110 of run 33 (the compute reset of ``apply_armed`` removed) survived the benches and
       was argued to change no output, without a run.
     - low
     - The compute reset bench kills it in two ways: an apply whose acknowledge is in flight is
       taken a second time after a 3-cycle reset and copies an APPLIED_SAMPLE of 0, and an apply
       dropped by a reset is loaded late, so detections appear with every hypothesis disabled.
     - ``armed_kept_in_reset`` among the held-copy mutants (``make eco2-mutants``), and the
       sign-off's mutant check of both 3.1 configurations, where 110 and also 108 (``snapshot_copy``
       set in reset, which in 3.1 clears the held copies) are killed (run 37).
   * - R36
     - Fast-corner hold at sign-off is +0.049 ns with a flow margin of 0.03 ns (run 32), and a
       metal-only change can repair hold only with spare buffers and inverters, of which the
       nearest stand hundreds of microns away from most logic.
     - low
     - The ECO changes no clock net and needs no repair. The run record gives the worst setup and
       hold through every rewired net at both corners, before and after (``make eco2-endpoints``).
     - Run 35, section 3: hold through the rewired nets moves by -12 to +164 ps and stays at
       +0.197 ns or more at the fast corner; the sign-off's hold stays +0.049 ns.
   * - R37
     - The interface document said that an event on the copy edge is in a snapshot's copy. The
       copy loaded on that edge holds the counts through the edge before it, the take edge, and a
       descriptor is counted one edge later still.
     - low
     - The interface document, section 4.2, gives by edge which samples and descriptors a copy
       counts.
     - The compute reset bench checks every completed snapshot's SAMPLES against the samples
       accepted through the take edge.


6 Findings on the derivative with seven hypotheses
==================================================

The plan of ``acq_bank_h7`` (the specification, section 13) was read against the requirements
before its RTL was built, by one reviewer who had no part in it and had only the requirements and
the plan. D1 to D4 were found in an earlier reading of the plan, and E1 and E2 in this one. R38 to R40 were
found in a review of release 3.1 and are closed in the same work.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - D1
     - The plan made the core 4:1 and then added the insets, a 3,050 x 795 um die (3.84:1). The
       outline rule applied to 1,170,000 um2 gives 194 rows by 6,385 sites, a 3,117.60 x 778.68 um
       die (4.004:1), 5.7% longer than release 3.0's, not 3%.
     - medium
     - The specification, section 13.5, derives the outline by the rule of section 9.
     - The first synthesis's outline (run 40: 193 rows by 6,353 sites, 3,102.24 x 774.90 um,
       4.003:1) and the floorplan check at the first placement (run 41) and on the routed layout
       (run 42). The freeze's derivation is in section 13.8 (run 43).
   * - D2
     - The derivative's die by the rule exceeds ``acq_bank``'s die limit of 2,386,000 um2, and a
       draft raised the cell ceiling to 70,000 against an estimate of about 34,000.
     - medium
     - The ceiling stays 60,000. The derivative's limits carry no die limit until its RTL freeze,
       which sets it by the same rule.
     - The derivative's locked limits hold the frozen die area (at most 2,404,000 um2, run 43) and
       pass ``signoff validate``. The lock check passes on the project's copy, and the
       configuration's own die goal is dropped.
   * - D3
     - Giving the testbench and model a hypothesis count edits the bench files, which were locked,
       so the lock check would fail in every configuration of releases 3.0 and 3.1.
     - medium
     - The testbench is released from the lock for this change. The count and top come from the
       defines ``ACQ_HYPOTHESES`` and ``ACQ_TOP``, and at six hypotheses every run must print the
       lines it printed before.
     - ``make bench-lines``: 32 runs (the testbench, the frame spacing and compute reset benches,
       at 7.35 and 6.25 ns) print exactly the lines of the benches of 9836d4d.
       ``make bench-lines-fails`` fails 6 of 32 runs on a changed bench.
   * - D4
     - One section of the plan put h6's SRAM beside the queue SRAM and another opposite it. Mirrored
       about the centre it lands under the north gap of the sample pins, so the sample-acceptance
       fan-out (3.3 ns of input delay) must pass the SRAM and its tree band.
     - medium
     - One position: on the queue SRAM in the spine, east of the centre and clear of the sample gap.
     - The sample-input and code-bus paths at the first placement (run 41), and the floorplan
       check's SRAM positions.
   * - E1
     - The reviewer inferred the frozen area of ``acq_bank`` from its locked die limit of
       2,386,000 um2 (1,138,000 to 1,150,000 um2), so that one more slice and SRAM would need
       about 1,265,000 um2 and a 2.62 mm2 die, and the plan's outline would fill to 56%.
     - medium
     - None to the plan. Release 2.0's outline was frozen at 1,043,027 um2 (section 10), below
       that limit, and the first synthesis measured 1,158,469 um2 of instances with scan
       flip-flops, inside the plan's 1,150,000 to 1,170,000 um2.
     - Run 40: the outline at 52.05% in 193 rows, a die of 2,403,926 um2.
   * - E2
     - No two adjacent hypotheses can both be local maxima, so one lag gives at most four
       candidates at seven hypotheses (h = 0, 2, 4, 6) against three at six, eight queue writes on
       the single port. No run at seven had such a lag: a model that drops the fourth candidate of
       every lag passed all twelve runs.
     - low
     - At seven hypotheses the overflow run adds six lags of four candidates, one met by a nearly
       empty queue and the others by a full one, and fails unless a four-candidate lag occurs and
       both cases are met.
     - ``test=overflow`` at seven hypotheses: 6 lags of four candidates, of which 4, 4, 2, 0, 1
       and 0 entered the queue, all checked against the model; the same model without the fourth
       candidate fails it with 12 mismatches.
   * - R38
     - ``make density`` re-implemented the kit's density rules, and the integration notes said that
       the sign-off command does not check density, which it does when a configuration sets it.
     - low
     - The project's density script and target are removed. The integration notes, section 5.1,
       give the figures of the command's own density deck on the 3.1 layout and what its window
       rules leave out. The block still carries no fill.
     - Run 39: the command's drc check with density on fails on eight global minima only (Activ
       fill, Metal1 to Metal5, TopMetal1 and TopMetal2), as a block without fill must.
   * - R39
     - Branch coverage fell from 97.95% in release 3.0 to 97.61% in release 3.1, and the cause was
       not looked into.
     - low
     - One branch was lost, the reset arm of the applied sample's load in the configuration
       crossing. In release 3.1 its gate opens on the apply load alone, which is never set during
       a compute reset, so no run can reach the arm. It stays so that the RTL matches the
       layout's gates, which a metal-only change keeps. The release notes give the cause.
     - The uncovered lists of coverage runs of both configurations, compared item by item (release
       notes, section 6); 99.31% of lines and 97.61% of branches, also on ``acq_bank_h7``.
   * - R40
     - The compute reset bench assumed that the compute side takes a request on the third ``clk``
       edge after it rises, which the interface document did not state, and nothing checked the
       acknowledge's side.
     - medium
     - The interface document, section 4.3, gives each step of both handshakes by edge, with the
       window that delays allow. The bench checks the edge at which busy clears.
     - ``make resets-bench`` on release 3.1's RTL and the ECO's routed netlist, and
       ``make resets-bench-edges-fails``, in which copies with a late acknowledge and a late
       request fail.

7 Findings on the derivative's first full pass
==============================================

The first full pass of ``acq_bank_h7`` (runs 42 and 44) was read for what it left open before
its release. Each finding below is closed by a run or a test of the project, but F13, which came
from its clean-checkout sign-off (run 49) and stays open as its row says.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - ``clk`` insertion reached 2.530 ns at the slow corner against 2.5 ns (run 42). Every trunk
       node drove the spurs to its taps, up to 640 um each, which doubled its load, and the two
       east nodes fell on the spine's SRAM pair and were placed north of it, so h5's spur crossed
       both SRAMs.
     - high
     - Taps stand on the trunk and drive the spurs, and the trunk forks at the pair's west end
       into a run along each long side (``acq_bank_h7`` only). A wider wire was not needed, since
       a 400 um leg adds about 13 ps.
     - Run 45: insertion 1.996 to 2.294 ns, skew 0.299 ns, SRAM lead 1.071 ns at the slow corner
       (``make h7-checks``, clock report); hold buffers 46 against 73; clock network 0.1 mW more;
       ``acq_bank``'s DEF unchanged.
   * - F2
     - ``make clock-report`` stopped at the first corner that missed, so the slow corner's
       insertion miss of run 42 left the fast corner's figures unwritten, and a second miss at a
       later period or corner would not have been named.
     - medium
     - Every period is reported at both corners before the target fails. Each miss is named with
       its period and corner, and a run without its verdict line counts as a miss.
     - ``make clock-report-fails``: a slow SPEF with three times the resistance fails with both
       slow-corner misses named at 6.25 and 7.35 ns, while the fast corner's figures are still
       written. ``acq_bank``'s report gives the same figures as before; run 45 gives
       ``acq_bank_h7``'s at both corners.
   * - F3
     - Global routing ended with 20 gcell edges over capacity by 35 tracks (run 42), all at the
       queue SRAM's south-west corner, where routes turn round the SRAM pair through cells packed
       at the placer's density.
     - medium
     - Cell density held to 45% west of the pair and along the west ends of its long sides
       (``acq_bank_h7`` only). Two smaller areas left 3 edges at one corner or the other.
     - Run 46: no edge over capacity at global routing and in the repair's incremental routing,
       tightest area 91% against 99%; usage maps before and after (``make h7-congestion-map``).
   * - F4
     - The shared logic read 7.044 mW, 25.2% of full load (run 42), against 5.136 mW, 20.7%, in
       release 3.0 at 136 MHz, although a seventh hypothesis adds only its own slice registers to
       it. The power summary counted six slices, so h6's 1.540 mW were taken as shared.
     - medium
     - The summary counts the slices from the netlist's slice SRAMs and fails when they and the
       slice names disagree. The rest of the growth (0.40 mW) follows from the design: the longer
       code bus, one more CFAR hypothesis and derotator phase.
     - Run 47: ``make power-units`` and ``h7-power-units`` by unit and by group, held to the
       timer's groups within 0.5 uW; ``make power-units-fails`` refuses a garbled report and a
       missing activity file. Shared logic 5.504 mW, 19.7% (run 42's layout).
   * - F5
     - Mutant survivors 8 and 95 of ``acq_bank_h7``. Survivor 8 (slice 1's tap gate test enable
       inverted) passes root edges without the gate's enable while slice 1 is enabled, which no
       port shows, and a check of a disabled slice cannot see it, since its root clock is held
       still. Survivor 95 (the reset of ``u_cfar.threshold_busy`` removed) clears within 14 edges,
       inside the 16-cycle reset, and differs only in four states from power-up.
     - low
     - The frame spacing bench's ``clock_gates`` run binds a probe to every clock gate cell and
       fails on a gated edge without its enable while ``scan_en`` is low. The four-state check
       holds every control register of the RTL known after the 16-cycle reset and through one in
       mid-traffic. Survivor 95 stays a survivor of the sign-off's mutant check, since no
       two-state input that the specification allows shows it.
     - Run 48: mutants of ``acq_bank_h7`` 100% / 95.0%, survivor 95 only; ``make
       frames-bench-gates-fails``, ``make xcheck-fails`` (which catches 95) and the fault
       ``tap_test_enable``.
   * - F6
     - The interface document, section 5.1, and the integration notes put the compute reset's
       entry at the latest on the third ``clk`` edge after ``rst_n`` falls. A fall within the
       synchronizer's first stage's setup window makes it the fourth.
     - low
     - Both documents count the edges: the reset is entered on edge 3 when the first stage takes
       the fall on edge 1 (always without delays), else on edge 4. The compute reset bench checks
       ``s_axis_tready`` at every edge, that one included.
     - Run 48: ``make resets-bench`` (the entry edge met 32 and 362 times at 7.35 ns), ``make
       resets-bench-entry-fails`` (copies with three-stage and one-stage synchronizers).
   * - F7
     - ``flow/tracks.tcl`` gave the side inset as 20.16 um, the first outline's (runs 05 to 09).
       Both frozen outlines have 26.40 um (55 sites), on which the track offsets rely.
     - low
     - The comment gives 26.40 um (55 sites) and 22.68 um (six rows). No code changes.
     - Floorplan DEFs rebuilt with their MD5s (``acq_bank`` 9a99b7cf, ``acq_bank_h7`` 1ab6e659).
   * - F8
     - Run 30 gave the other units as 5,439 and 5,436 cells, but its totals (33,049 and 32,186)
       less the slices, CFAR and frame sequencer leave 8,240 and 8,213.
     - low
     - The row is corrected with a note in the record.
     - The census repeated at 6.25 ns on fff9453 and 767a8f3 gives the record's totals and every
       other row.
   * - F9
     - The specification, section 9, holds the side insets, but ``scripts/outline.py`` narrowed
       them by default: for 1,158,469 um2 it gave 6,357 sites at 25.44 um, not the frozen 6,353
       at 26.40 um.
     - medium
     - The script always holds the insets and its option is removed. Section 9 says so and gives
       the tie rule, and sections 13.5 and 13.8 follow it.
     - ``make outline-table`` (both frozen outlines, also in ``make signoff``) and
       ``outline-table-fails``, which refuses a copy with narrower insets.
   * - F10
     - Every bench carried its own copy of the ``ACQ_TOP`` and ``ACQ_HYPOTHESES`` defaults.
     - low
     - One include file, ``tb/acq_bank_defaults.svh``, used by every bench, with its folder passed
       by the design files, the sign-off's extra benches, the Makefile and the tool rules.
     - Run 48: ``make bench-lines`` (32 runs print the same lines), ``bench-lines-fails`` (6 of
       32 fail), and the lock, design and bench checks of every configuration in ``make ci``.
   * - F11
     - The hand-off rule named ``acq_bank``'s files and the power folders of 160 and 136 MHz, so
       ``acq_bank_h7`` had no hand-off folder.
     - medium
     - The rule takes its views by design and its power reports by grade. ``make h7-handoff``
       runs the view comparison, the abstract's pin and cell check and the abstract check before
       it writes the folder and its manifest.
     - ``make h7-handoff`` in ``make signoff`` (run 49), ``make check-lef-pins-fails``;
       ``acq_bank``'s hand-off manifest and power summaries unchanged. Integration notes,
       sections 8 and 9.
   * - F12
     - The README had grown to 20 KB with nine result columns and mixed the history with the
       current releases.
     - low
     - One table for release 3.1 at both grades and release 4.0, each column naming its commit
       and run. The history of releases 1.0 to 3.0 moved to the release notes.
     - A script compared every figure and run reference of the old README with the new README and
       the release notes, and found none missing.
   * - F13
     - The clean-checkout sign-off's mutant check of ``acq_bank_h7`` keeps mutant 28, slice 4's
       fill count reset to 16 in place of 0, as a survivor, where run 48's set it aside. Its
       analysis ended without a verdict in both runs of that build, each beside another
       sign-off.
     - low
     - None in the design: no input shows it, since a slice is enabled only by an apply, whose
       restart clears the fill count before the slice's first enabled frame. Listed as a
       survivor. Run alone, the same check sets it aside by rule (run 49, section 3).
     - Open. Run 49, section 3, with the sequences that ran it (every testbench and extra bench
       run, slice 4 enabled in the full-load and partial runs); mutants 96.7% / 95.0% (run 49)
       and 93.3% / 85.0% for the testbench alone (run 50).
   * - F14
     - The last step of ``make signoff`` ran the derivative's checks and hand-off folder in two
       makes side by side. Both built the routed power reports, and the hand-off read one half
       written, so the clean-checkout run ended with exit 2 after all five sign-offs passed. The
       ECO's hand-off and checks could meet the same way.
     - medium
     - The two run one after the other, each still run when the other fails, and the ECO's
       hand-off waits for its checks (13f5095).
     - Run 51: a whole ``make -j2 signoff`` on a clean checkout of 0c0f653, which holds 13f5095,
       ended with exit 0, with all five sign-offs, the checks and the hand-off passing.

8 Findings after release 4.0
============================

The two findings below came after release 4.0. F15 is closed by releases 3.2 and 4.1, and F16 by
the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F15
     - A fabric reset of one ``hclk`` cycle that finds a snapshot pending drops its request, but
       the compute side can already have copied and acknowledged it. A SNAPSHOT written in the
       first address phase after the reset raises its request before that acknowledge arrives,
       which then completes it with the counts of a copy edge before its own request rose. Only a
       reset that finds an apply pending held the next transfers.
     - high
     - A reset that finds an apply or a snapshot pending holds the next transfers for three
       ``hclk`` cycles, longer than the dropped acknowledge takes to come and fall at both grades
       (interface document, section 5.2). Metal-only ECOs on releases 3.1 and 4.0 wire one spare
       NOR2 into the hold (releases 3.2 and 4.1).
     - Run 52: ``make fabric-resets-bench`` and ``h7-fabric-resets-bench`` (900 placements a run
       at each grade, 0 mismatches), ``fabric-resets-bench-fails`` and
       ``h7-fabric-resets-bench-fails`` (120 and 189 placements fail on releases 3.1 and 4.0), and
       the fault ``hold_on_apply_only`` of each new configuration. Run 53: sign-off.
   * - F16
     - The documents left ten cases at the ports open: when STATUS.compute reset clears and what a
       fabric reset does to it, the idle port and the apply load edge, the candidates held beyond
       the queue, the edges on which DETECTIONS and DROPS count, a read on the edge of a hardware
       update, a full queue as a record leaves, an APPLY cut in its data phase, the first fabric
       reset after power-up, and validity across the wrap of the sample count.
     - low
     - The specification, sections 2.4, 2.9 and 3.2, and the interface document, sections 4.2,
       4.3, 5.1, 5.2 and 6, state the design's behaviour in each case.
     - Documents only, written from the RTL. The numbers of items 3 to 5 (idle rule, 35
       candidates, counting edges) were also seen in short simulations that are not kept.
