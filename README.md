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

The block is **not signed off** yet. The last `make signoff` from a clean checkout (run 08) passed
28 of the 29 sign-off checks that apply and every one of the project's own checks; it failed only
`record`, because the recorded figures did not exist yet. They are now committed and `record`
passes against them. A second whole run on the same build (run 09) passed 27 checks, `lock`
included, but was ended at landing while the DRC decks were still running, so it gave no verdict. The table gives each target of
the specification against the latest measured figure and the run and commit behind it. Runs are
recorded in `runs/`; the RTL is frozen at bf4611b.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | 32 cycles per sample | 32.00 | run 08, 4a12659 |
| Detection latency | 84 cycles | 73 | run 08, 4a12659 |
| Cells (synthesized) | about 30,000; 60,000 ceiling | 36,602 synth_cells, 35,197 logic_cells | run 08, 4a12659 |
| Setup, slow corner, func / shift | 0 ns | +0.130 / +0.626 ns | run 08, 4a12659 |
| Hold, fast / slow corner | 0 ns | +0.109 / +0.322 ns | run 08, 4a12659 |
| Clock skew at registers, clk / hclk | 0.35 ns (own bound) | 0.290 / 0.086 ns | run 08, 4a12659 |
| Flip-flops behind clock gates | 90% | 99.81% (routed netlist) | run 08, 4a12659 |
| Idle standard-cell power | 15% of full load | 5.5% (1.915 of 35.039 mW) | runs 07 and 08, 4a12659 |
| Two of six hypotheses | 45% of full load | 42.4% (14.857 of 35.039 mW) | runs 07 and 08, 4a12659 |
| Static IR drop | 3% per rail | 0.075% (fed at the block's TopMetal1 pins) | run 08, 4a12659 |
| DRC, LVS, antennas, router | none | 0, pass, 0, 0 | run 08, 4a12659 |
| Mutants caught, all / control | 85% / 70% | 93.3% / 85.0% | run 08, 4a12659 |
| Line and branch coverage | 90% | 99.1% / 97.7% | run 08, 4a12659 |

Open items stand in `signoff/pending`: the cell count, 22% above the requirements' 30,000
(specification, section 10), and the shared logic's power, 17.7% of full load against the plan's
allowance of 17.5% (run 07). The clock tree is the router's balanced tree from the west-edge clock
port with the SRAM clock pins moved to early taps (0.56 ns ahead of the registers, against the 0.8 ns
planned), not a hand-placed spine trunk. The sign-off command does not check metal density, and the
layout has no metal fill yet.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow through
global placement and scan stitching with the floorplan and scan check, the equivalence proof of that
netlist against the RTL, and the early sign-off checks on the stitched layout.

`make signoff` rebuilds everything from a clean checkout: synthesis, layout to GDS, the hand-off
views (`make views`: LEF, Liberty at the slow and fast corners, the routed and scan-inserted
netlists, SPEF and SDC), the project's own checks on the routed layout, and the whole sign-off run.

Other targets: `make synth`, `make place`, `make route`, `make gds`, `make views`, `make power` and
`make power-routed` (standard-cell power of the three power runs, before and after layout),
`make xcheck` (four-state outputs after reset), `make scan-sim` (shift through every chain),
`make gate-share` (share of gated flip-flops), `make clock-report` (skew, insertion delay, SRAM clock
lead and utilization), `make equiv`.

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
| `doc/integration.rst` | notes for placing the block in the chip |
| `rtl/` | the RTL, one module per file |
| `tb/` | reference model and self-checking testbench |
| `tests/` | own test inputs, the four-state and scan testbenches, planted faults |
| `flow/` | constraints by mode and the layout scripts |
| `scripts/` | floorplan, gate-share and power checks, pictures |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `runs/` | table and records of the runs |
| `tools/` | tool command lines, the synthesis script and tool versions |
