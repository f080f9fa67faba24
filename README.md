# Denholm-ACQ acquisition bank

Denholm-ACQ is one polarization's matched-filter burst acquisition bank for a satellite
return-link gateway demodulator, hardened on IHP SG13G2 as the flat block `acq_bank`. It takes one
4-bit complex sample every 32 cycles of a 136 MHz clock, derotates it for six Doppler hypotheses,
correlates each stream against a programmable 256-chip QPSK code in six 64x64 SRAM delay lines,
finds local maxima above a CFAR threshold, and sends each detection as a 64-bit descriptor. A
32-bit AHB-Lite slave on a 66 MHz fabric clock holds the configuration.

<img src="doc/images/acq_bank_units.png" width="800" alt="acq_bank placed cells coloured by unit">

The picture shows the routed block's cells coloured by unit: the slice SRAMs h0 to h5 in rows
along both long edges, the queue SRAM in the spine, the spine's units between them, and the pin
groups on the west, north and south edges (`make unit-picture`).

## Targets and results

The block is **signed off** in two releases, each named by the commit of its design.

- Release 1.0 is commit c4044fc. `make signoff` from a clean checkout gave SIGNOFF PASS (run 16),
  and so did the release run on the same build (run 17).
- Release 1.1 is commit a94803c. It adds the descriptor's gap flag as a functional ECO on release
  1.0's routed database, which stays as it was. `make signoff` from a clean checkout rebuilt
  release 1.0 (same routed DEF as before), applied the ECO and gave SIGNOFF PASS for both layouts
  (run 20). The release run of the ECO configuration gave SIGNOFF PASS with every release bar (run 21).

The table gives each target of the specification against the figures of both releases: run 16 at
c4044fc for release 1.0 and run 20 at a94803c for release 1.1. Runs are recorded in `runs/`. The
RTL of release 1.0 is frozen at bf4611b, and release 1.1 changed it only through a patch applied
as an ECO. Main now holds release 1.1's function in its RTL and testbench: the patch is folded in,
and the ECO build stays in the tree of a94803c (`doc/release.rst`, section 3, says how to rebuild
both releases).

| Target | Limit | Release 1.0 (run 16) | Release 1.1 (run 20) |
|---|---|---|---|
| Throughput | 32 cycles per sample | 32.00 | 32.00 |
| Detection latency | 84 cycles | 73 | 73 |
| Cells (synthesized) | about 30,000; 60,000 ceiling | 36,602 (open, see below) | 36,729 for the patched RTL; the layout gains 24 cells and loses 5 |
| Outline | 4:1 at 52%, die at most 2,386,000 um2 | 3,084.48 x 771.12 um (4.000:1), 2,378,504 um2, core 52.00% | unchanged (frozen) |
| ECO: released cells moved, removed, added | 0, as the change needs, estimate | - | 0, 5 (goal 5), 24 (goal 26) |
| Setup, slow corner, func / shift | 0 ns | +0.770 / +0.363 ns | +0.769 / +0.362 ns |
| Hold, fast / slow corner | 0 ns | +0.095 / +0.342 ns | +0.095 / +0.333 ns |
| Register skew, clk / hclk, slow | 0.35 ns | 0.284 / 0.101 ns | 0.284 / 0.101 ns |
| SRAM clock lead, slow | 0.40 ns (0.8 ns planned) | 0.778 ns | 0.779 ns |
| Flip-flops behind clock gates | 90% | 99.8% (routed netlist) | 99.8% |
| Idle standard-cell power | 15% of full load | 5.1% (1.829 of 35.844 mW) | 5.1% (1.829 of 35.847 mW) |
| Two of six hypotheses | 45% of full load | 42.2% (15.110 of 35.844 mW) | 42.2% (15.111 of 35.847 mW) |
| Static IR drop | 3% per rail | 0.076% (fed at the block's TopMetal1 pins) | 0.076% |
| DRC, LVS, antennas, router | none | 0, pass, 0, 0 | 0, pass, 0, 0 |
| Mutants caught, all / control | 85% / 70% | 93.3% / 85.0% | 93.3% / 85.0%; 7 of 7 of the new logic (`make gap-mutants`) |
| Line and branch coverage | 90% | 99.3% / 98.1% | 99.3% / 98.1% |

Closed in release 1.0: the exact 4:1 outline, the spine clock trunk with SRAM clocks 0.78 ns ahead
of the registers (its shared logic takes 16.3% of full load, inside the plan's 17.5%), the removal
of cells that drive nothing, the directed run of the CFAR's factor queue, one scan budget per mode,
and the hand-off views (an abstract with open supply straps and antenna values, Liberty views
compared with the block's timing, the hand-off folder and the integration notes). Closed in
release 1.1: the gap flag with its directed run and mutants, the ECO on the released layout with
its own sign-off and hand-off views, and the census of release 1.0's hold buffers by the endpoints
they serve (run 18).

Open in both releases: the cell count stands in `signoff/pending`, 22% above the requirements'
30,000 (specification, section 10). The sign-off command does not check metal density, and the
block has no fill: every layer but GatPoly is under the kit's minimum density, which the chip's
fill step must add (integration notes, section 5). The SPEF corners are one nominal extraction
scaled by 1.12 and 0.88. The Liberty views' clock-to-output arcs leave out the 5% OCV derate, which
the chip must apply. Five mutant survivors change no output and are listed with their reasons in
run 04.

## Release

`doc/release.rst` gives, for each release, its commit, its sign-off runs, what it closes and leaves
open, how to build its hand-off views, and how to rebuild each release from its commit.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow through global placement
and scan stitching with the floorplan and scan check, the equivalence proof of that netlist against
the RTL, and the early sign-off checks on the stitched layout.

`make signoff` rebuilds everything from a clean checkout: synthesis, layout to GDS, the hand-off
views (`make views`: LEF, Liberty at the slow and fast corners, the routed and scan-inserted
netlists, SPEF and SDC), the project's own checks on the routed layout, the gap flag mutants, and
the whole sign-off run.

Other targets: `make synth`, `make place`, `make route`, `make gds`, `make views`, `make handoff`
(the views and the three power reports in one folder with a manifest), `make power` and
`make power-routed` (standard-cell power of the three power runs, before and after layout),
`make xcheck` (four-state outputs after reset), `make scan-sim` (shift through every chain),
`make gate-share` (share of gated flip-flops), `make clock-report` (skew, insertion delay, SRAM clock
lead and utilization at both corners), `make check-abstract`, `make compare-views`, `make density`,
`make integration-tables`, `make unit-picture`, `make equiv`, `make hold-census` (hold buffers by
the endpoints they serve), `make gap-mutants` (mutants of the gap flag logic, each to be killed by
a bench run; `make gap-mutants-fails` shows that the script fails on a mutant that changes
nothing).

The project needs the installed `signoff` command (the sign-off), OpenROAD, OpenSTA, Verilator,
KLayout, the IHP SG13G2 PDK under `$PDK_ROOT`, and the synthesis, layout, simulation and equivalence
tools listed with their versions in `tools/README.rst`. The folder `build/` holds every result and
is never committed.

## Contents

| Path | Contents |
|---|---|
| `doc/spec.rst` | specification: function, timing, floorplan, size |
| `doc/interface.rst` | ports, registers and ordering rules |
| `doc/design_review.rst` | plan review findings and their cover |
| `doc/integration.rst` | notes for placing the block in the chip, with generated tables |
| `doc/release.rst` | releases 1.0 and 1.1: commits, sign-off runs, closed and open items, views |
| `rtl/` | the RTL, one module per file |
| `tb/` | reference model and self-checking testbench |
| `tests/` | own test inputs, the four-state and scan testbenches, planted faults, gap flag mutants |
| `flow/` | constraints by mode and the layout scripts |
| `scripts/` | floorplan, clock, gate-share, power and abstract checks, hand-off, pictures, hold census |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `runs/` | table and records of the runs |
| `tools/` | tool command lines, the synthesis script and tool versions |
