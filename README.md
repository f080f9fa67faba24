# Denholm-ACQ acquisition bank

Denholm-ACQ is one polarization's matched-filter burst acquisition bank for a satellite
return-link gateway demodulator, hardened on IHP SG13G2 as a flat block. It takes one 4-bit
complex sample every 32 cycles of the compute clock, derotates it for each Doppler hypothesis,
correlates each stream against a programmable 256-chip QPSK code in a 64x64 SRAM delay line, finds
local maxima above a CFAR threshold, and sends each detection as a 64-bit descriptor. A 32-bit
AHB-Lite slave on a 66 MHz fabric clock holds the configuration.

Two blocks are built from the same RTL. `acq_bank` has six hypotheses and seven SRAMs, and one
layout serves compute clocks of 160 MHz and 136 MHz. Its current release is 3.2, a metal-only
change of release 3.1 (commit e77a057), which is a metal-only change of release 3.0 (commit
6e7c625). Release 3.1 holds the counter copies and the apply sample through a compute reset, and
release 3.2 holds the AHB-Lite transfers after a fabric reset that drops a snapshot, so that the
dropped request's acknowledge cannot complete the next one. `acq_bank_h7` has seven hypotheses and
eight SRAMs at 136 MHz. Its current release is 4.1, the same change on release 4.0, whose design
is commit 4040d02 and whose RTL froze at commit 52f86cf. The design of releases 3.2 and 4.1 is
commit 1bd0d7a, with the derivative's sign-off faults of commit c382c6b.

<img src="doc/images/acq_bank_units.png" width="600" alt="acq_bank routed cells coloured by unit">

The picture shows release 3.1's routed block with its cells coloured by unit: the slice SRAMs h0
to h5 along both long edges, the queue SRAM and the shared units in the spine, and the pins on the
west, north and south edges (`make unit-picture BUILD=build/acq_bank_eco2`). `acq_bank_h7` adds
the SRAM of h6 on the queue SRAM (`doc/images/acq_bank_h7_routed.png`).

## Targets and results

The table gives each target of the specification against the current releases, from their
sign-off in the development build of commit c382c6b (run 53), which a clean checkout of 4932d34
repeated with the same recorded figures (run 54). Runs are recorded in `runs/`, and
the release notes give the earlier releases, the clean-checkout sign-off of releases 3.0, 3.1 and
4.0 among them (runs 49 to 51).

| Target | Limit | 3.2, 160 MHz | 3.2, 136 MHz | 4.1, `acq_bank_h7`, 136 MHz |
|---|---|---|---|---|
| Throughput | 32 cycles per sample | 32.00 | 32.00 | 32.00 |
| Detection latency | 84 cycles | 73 | 73 | 73 |
| Cells (synthesized) | about 30,000 (31,500 for 3.x, 34,000 planned for 4.x), at most 60,000 | 30,950 (patched RTL) | same netlist | 33,844 (patched RTL) |
| Die | 4:1 at 52%, at most 2,386,000 um2 (2,404,000 um2 for 4.x) | 2,950.56 x 737.10 um, 2,174,858 um2 | same layout | 3,102.24 x 774.90 um, 2,403,926 um2 |
| Setup, slow corner, func / shift | 0 ns | +0.084 / +0.575 ns | +1.184 / +0.575 ns | +0.598 / +0.603 ns |
| Hold, fast / slow corner | 0 ns | +0.049 / +0.169 ns | +0.049 / +0.169 ns | +0.036 / +0.124 ns |
| Register skew, clk / hclk, slow | 0.35 ns (0.31 ns for 3.x) | 0.293 / 0.074 ns | 0.293 / 0.074 ns | 0.299 / 0.057 ns |
| Clock insertion, slow | 2.5 ns | 2.395 ns | 2.395 ns | 2.294 ns |
| SRAM clock lead, slow | at least 0.40 ns | 1.021 ns | 1.021 ns | 1.071 ns |
| Flip-flops behind clock gates | 90% | 99.8% | 99.8% | 99.8% |
| Standard-cell power, full load | 32.3 mW (29.5 mW for 4.x) | 28.958 mW | 24.647 mW | 28.088 mW |
| Idle standard-cell power | 15% of full load | 6.9% (1.992 mW) | 7.1% (1.752 mW) | 6.8% (1.915 mW) |
| Two hypotheses enabled (of six, of seven for 4.x) | 45% of full load | 44.1% (12.760 mW) | 44.1% (10.879 mW) | 39.7% (11.149 mW) |
| Static IR drop | 3% per rail | 0.109% | 0.092% | 0.073% |
| DRC, LVS, antennas, router | none | 0, pass, 0, 0 | 0, pass, 0, 0 | 0, pass, 0, 0 |
| Mutants caught, all / control | 85% / 70% | 96.7% / 95.0% | 96.7% / 95.0% | 100% / 95.0% |
| Line and branch coverage | 90% | 99.7% / 99.0% | 99.7% / 99.0% | 99.7% / 99.0% |
| Sign-off command | SIGNOFF PASS | pass (run 53) | pass (run 53) | pass (run 53) |

Power is at the typical corner with the testbench's activity, and the clock figures are the
project's clock report's. Mutants count the project's extra benches, and the locked testbench
alone catches 93.3% and 80.0% (3.x) and 93.3% and 85.0% (4.x).

## Closed and open

Releases 3.2 and 4.1 are signed off at every grade (run 53). They close the snapshot that a
dropped request's acknowledge completed with stale counts after a short fabric reset (review
table, F15), with a bench that places a fabric reset at 900 phases of the clocks and fails on
releases 3.1 and 4.0 (`make fabric-resets-bench`, `make fabric-resets-bench-fails`, run 52). The
documents now state the ports' behaviour in ten cases that they had left open (F16). A whole
clean-checkout `make signoff` of releases 3.0, 3.1 and 4.0 ended with exit 0 (run 51, F14), and
so did one of all eight configurations with releases 3.2 and 4.1, after a fix to the Makefile
(run 54). Open:

- The hold after a fabric reset outlasts the dropped acknowledge by one `hclk` edge at 136 MHz
  with delays (run 52, section 1). The fabric reset runs have not been run on a netlist.
- On `acq_bank_h7` the spare NOR2 of the ECO stands about 700 um from the logic it serves, so
  three nets of release 4.1 are long, with large slack on `hclk`.
- The block has no metal fill, and every layer but GatPoly is under the kit's minimum density,
  which the chip's fill step must add (run 39). The SPEF corners are one extraction scaled by
  1.12 and 0.88, and the Liberty views' clock-to-output arcs leave out the 5% OCV derate, which
  the chip must apply.
- The 160 MHz grade keeps only +0.084 ns of setup slack (runs 35 and 53). Two of six stands 0.9
  points under its limit, and the clk register skew 17 ps under its bound.
- The shared logic takes 20.8% (3.2) and 20.1% (4.1) of full load against the plan's allowance
  of 17.5%; the growth follows from the design (run 47).
- Mutant survivors 8 and 95 change no output. No two-state input shows 95, which the project's
  four-state check catches (`make xcheck-fails`, run 48), and the derivative's clock gate run
  kills 8. The derivative's mutant 28, slice 4's fill count reset to 16, is shown by no input;
  the sign-off sets it aside or counts it as a survivor depending on load (runs 49 and 51). The
  staging change of release 3.0 has no equivalence proof against its release 2.0 form.
- Hold slack at the fast corner is +0.036 ns on `acq_bank_h7`, and its code bus's first leg runs
  about 2,070 um between registers (run 41), with positive slack.

The release notes, section 8, give the details.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks of `acq_bank`, its
lock, design and bench checks of both grades of releases 3.1 and 3.2 and of releases 4.0 and 4.1
of `acq_bank_h7`, with early checks
on the derivative's synthesized netlist, the flow through scan stitching and the spare cells with
the floorplan and scan check, the equivalence proof of the stitched netlist against the RTL, and
the early sign-off checks on the stitched layout. From a clean checkout it took 466 s at commit
ee9ab19 (run 53, section 3).

`make signoff` rebuilds everything from a clean checkout: release 3.0 to GDS at 6.25 ns with its
views and checks and the sign-off of both grades, release 3.1's ECO on that routed database and
release 3.2's on release 3.1's, each with its sign-off at both grades, and `acq_bank_h7` to GDS at
7.35 ns with its sign-off, release 4.1's ECO on it with its sign-off, and the derivative's own
checks and hand-off folder. `SIGNOFF_ARGS=--record` also renews
`runs/signoff.csv`. The sign-off is the installed command `signoff`, which the project needs and
does not hold, and a design counts as signed off only where it reports SIGNOFF PASS and the
project's own checks pass. `make handoff`, `make eco2-handoff`, `make eco3-handoff`,
`make h7-handoff` and `make h7-eco1-handoff` gather the views and power reports of releases 3.0,
3.1, 3.2, 4.0 and 4.1. The release notes (`doc/release.rst`) say how to build and
rebuild each release, and each make target has its comment in the Makefile.

The flow also needs OpenROAD, OpenSTA, Verilator, KLayout and the IHP SG13G2 PDK under
`$PDK_ROOT`. The synthesis, layout, simulation and equivalence tools, their versions and the step
each one runs are listed in `tools/README.rst`. The specification, interface document, integration
notes and design review are in `doc/`, and `build/` holds every result and is never committed.
