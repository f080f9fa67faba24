# Denholm-ACQ acquisition bank

Denholm-ACQ is one polarization's matched-filter burst acquisition bank for a satellite
return-link gateway demodulator, hardened on IHP SG13G2 as a flat block. It takes one 4-bit
complex sample every 32 cycles of the compute clock, derotates it for each Doppler hypothesis,
correlates each stream against a programmable 256-chip QPSK code in a 64x64 SRAM delay line, finds
local maxima above a CFAR threshold, and sends each detection as a 64-bit descriptor. A 32-bit
AHB-Lite slave on a 66 MHz fabric clock holds the configuration.

Two blocks are built from the same RTL. `acq_bank` has six hypotheses and seven SRAMs, and one
layout serves compute clocks of 160 MHz and 136 MHz. Its current releases are 3.0 (commit 6e7c625)
and 3.1 (commit e77a057), a metal-only change of 3.0 that holds the counter copies and the apply
sample through a compute reset. `acq_bank_h7` has seven hypotheses and eight SRAMs at 136 MHz. It
is release 4.0, signed off on a clean checkout of commit 6b0ba48, whose design is that of commit
4040d02 and whose RTL froze at commit 52f86cf.

<img src="doc/images/acq_bank_units.png" width="600" alt="acq_bank routed cells coloured by unit">

The picture shows release 3.1's routed block with its cells coloured by unit: the slice SRAMs h0
to h5 along both long edges, the queue SRAM and the shared units in the spine, and the pins on the
west, north and south edges (`make unit-picture BUILD=build/acq_bank_eco2`). `acq_bank_h7` adds
the SRAM of h6 on the queue SRAM (`doc/images/acq_bank_h7_routed.png`).

## Targets and results

The table gives each target of the specification against the current releases. Release 3.1's
figures come from the clean-checkout sign-off of commit e77a057 (run 37), and release 4.0's from
that of commit 6b0ba48 (run 49) with its release run (run 50). Runs are recorded in `runs/`, and
the release notes give releases 1.0 to 3.0.

| Target | Limit | 3.1, 160 MHz (e77a057, run 37) | 3.1, 136 MHz (e77a057, run 37) | 4.0, `acq_bank_h7`, 136 MHz (6b0ba48, runs 49 and 50) |
|---|---|---|---|---|
| Throughput | 32 cycles per sample | 32.00 | 32.00 | 32.00 |
| Detection latency | 84 cycles | 73 | 73 | 73 |
| Cells (synthesized) | about 30,000 (31,500 for 3.1, 34,000 planned for 4.0), at most 60,000 | 30,705 | same netlist | 33,860 (run 40) |
| Die | 4:1 at 52%, at most 2,386,000 um2 (2,404,000 um2 for 4.0) | 2,950.56 x 737.10 um, 2,174,858 um2 | same layout | 3,102.24 x 774.90 um, 2,403,926 um2 |
| Setup, slow corner, func / shift | 0 ns | +0.084 / +0.576 ns | +1.184 / +0.576 ns | +0.598 / +0.604 ns |
| Hold, fast / slow corner | 0 ns | +0.049 / +0.169 ns | +0.049 / +0.169 ns | +0.036 / +0.124 ns |
| Register skew, clk / hclk, slow | 0.35 ns (0.31 ns for 3.1) | 0.293 / 0.074 ns | 0.293 / 0.074 ns | 0.299 / 0.057 ns |
| Clock insertion, slow | 2.5 ns | 2.395 ns (run 31) | 2.395 ns (run 31) | 2.294 ns |
| SRAM clock lead, slow | at least 0.40 ns | 1.021 ns | 1.021 ns | 1.071 ns |
| Flip-flops behind clock gates | 90% | 99.8% | 99.8% | 99.8% |
| Standard-cell power, full load | 32.3 mW (29.5 mW for 4.0) | 28.958 mW | 24.647 mW | 28.088 mW |
| Idle standard-cell power | 15% of full load | 6.9% (1.992 mW) | 7.1% (1.752 mW) | 6.8% (1.915 mW) |
| Two hypotheses enabled (of six, of seven for 4.0) | 45% of full load | 44.1% (12.759 mW) | 44.1% (10.878 mW) | 39.7% (11.149 mW) |
| Static IR drop | 3% per rail | 0.109% | 0.092% | 0.073% |
| DRC, LVS, antennas, router | none | 0, pass, 0, 0 | 0, pass, 0, 0 | 0, pass, 0, 0 |
| Mutants caught, all / control | 85% / 70% | 96.7% / 95.0% | 96.7% / 95.0% | 96.7% / 95.0% |
| Line and branch coverage | 90% | 99.3% / 97.6% | 99.3% / 97.6% | 99.3% / 97.6% |
| Sign-off command | SIGNOFF PASS | pass (runs 37, 38, 44, 49) | pass (runs 37, 38, 44, 49) | pass (runs 49, 50) |

Power is at the typical corner with the testbench's activity. Mutants count the project's extra
benches, and the locked testbench alone catches 93.3% and 80.0% (3.1) and 93.3% and 85.0%
(4.0, run 50).

## Closed and open

Release 3.1 is signed off at both grades. It closes the torn counter and APPLIED_SAMPLE reads under
a compute reset (review table, R28), with a bench that fails on release 3.0 (`make resets-bench`,
`make resets-bench-fails`), two mutant survivors that bench kills, and CI time. Open in release
3.1:

- The block has no metal fill, and every layer but GatPoly is under the kit's minimum density,
  which the chip's fill step must add (run 39).
- The SPEF corners are one extraction scaled by 1.12 and 0.88, and the Liberty views'
  clock-to-output arcs leave out the 5% OCV derate, which the chip must apply.
- The 160 MHz grade keeps only +0.084 ns of setup slack (run 35). Two of six stands 0.9 points
  under its limit, the clk register skew 17 ps under its bound, and the shared logic takes 20.8%
  of full load against the plan's 17.5%.
- Mutant survivors 8 and 95 change no output, and the staging change of release 3.0 has no
  equivalence proof against its release 2.0 form.

Release 4.0 (`acq_bank_h7`) is signed off: on a clean checkout all five configurations gave
SIGNOFF PASS (run 49), and so did the derivative's release run (run 50), with `signoff/pending`
empty. That `make signoff` still ended with exit 2. Its last step ran the derivative's checks and
hand-off folder in two makes side by side, which wrote the routed power reports at once, and the
hand-off found one half written. Commit 13f5095 runs them one after the other, and both passed in
that build at 13f5095; a whole clean `make signoff` at that commit has not been run (review
table, F14). It closes the findings on its first full pass (review table, section 7): the clock
insertion, now 2.294 ns against 2.5 ns with taps on the trunk and a trunk that forks round
the spine's SRAM pair (run 45); the clock report's fast corner; the gcell edges over capacity at
global routing, now none, with the cell density held round the pair's west end (run 46); the
shared-logic figure, which had counted h6's slice (run 47); mutant survivor 8, which the frame
spacing bench's clock gate run kills (run 48); the reset entry edge, the outline rule and the bench
defaults; and its hand-off folder (`make h7-handoff`). Open in release 4.0:

- The shared logic takes 20.1% of full load against the plan's allowance of 17.5%, as in release
  3.0; the growth follows from the design (run 47).
- Mutant survivors 95 and 28 survive the sign-off's mutant check. No two-state input shows 95,
  which the project's four-state check catches (`make xcheck-fails`, run 48), and no input shows
  28, slice 4's fill count reset to 16, since the apply that enables a slice clears the count
  first. Run with only CI beside it, the same check sets 28 aside and gives 100% (run 49,
  section 3).
- Hold slack at the fast corner is +0.036 ns, and the code bus's first leg runs about 2,070 um
  between registers (run 41), with positive slack.
- The layout items of release 3.1 above: no fill, scaled SPEF corners, no OCV derate in the
  Liberty views.

The release notes, section 7, give the details.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks of `acq_bank`, its
lock, design and bench checks of both release 3.1 grades and of `acq_bank_h7`, with early checks
on the derivative's synthesized netlist, the flow through scan stitching and the spare cells with
the floorplan and scan check, the equivalence proof of the stitched netlist against the RTL, and
the early sign-off checks on the stitched layout. From a clean checkout it took 808 s at commit
13f5095 (run 49, section 5).

`make signoff` rebuilds everything from a clean checkout: release 3.0 to GDS at 6.25 ns with its
views and checks and the sign-off of both grades, release 3.1's ECO on that routed database and
its sign-off at both grades, and `acq_bank_h7` to GDS at 7.35 ns with its sign-off, its own
checks and its hand-off folder. `SIGNOFF_ARGS=--record` also renews
`runs/signoff.csv`. The sign-off is the installed command `signoff`, which the project needs and
does not hold, and a design counts as signed off only where it reports SIGNOFF PASS and the
project's own checks pass. `make handoff`, `make eco2-handoff` and `make h7-handoff` gather the
views and power reports of releases 3.0, 3.1 and 4.0. The release notes (`doc/release.rst`) say how to build and
rebuild each release, and each make target has its comment in the Makefile.

The flow also needs OpenROAD, OpenSTA, Verilator, KLayout and the IHP SG13G2 PDK under
`$PDK_ROOT`. The synthesis, layout, simulation and equivalence tools, their versions and the step
each one runs are listed in `tools/README.rst`. The specification, interface document, integration
notes and design review are in `doc/`, and `build/` holds every result and is never committed.
