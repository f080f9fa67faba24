# Denholm-ACQ acquisition bank

Denholm-ACQ is one polarization's matched-filter burst acquisition bank for a satellite
return-link gateway demodulator, hardened on IHP SG13G2 as the flat block `acq_bank`. It takes one
4-bit complex sample every 32 cycles of a 136 MHz clock, derotates it for six Doppler hypotheses,
correlates each stream against a programmable 256-chip QPSK code in six 64x64 SRAM delay lines,
finds local maxima above a CFAR threshold, and sends each detection as a 64-bit descriptor. A
32-bit AHB-Lite slave on a 66 MHz fabric clock holds the configuration.

<img src="doc/images/acq_bank_placed.png" width="600" alt="acq_bank after detailed placement">

The picture shows the placed block (run 02): the slice SRAMs in rows along both long edges, the
queue SRAM in the spine, and the logic between them.

## Targets and results

The block is **not signed off**. The table gives each target of the specification against the
latest measured figure and the run and commit behind it. Runs are recorded in `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | 32 cycles per sample | 32.00 | sign-off bench, f7ca388 |
| Detection latency | 84 cycles | 73 | sign-off bench, f7ca388 |
| Cells (synthesized) | about 30,000; 60,000 ceiling | 36,493 synth_cells, 35,199 logic_cells | run 01, a40887f |
| Setup, clk, slow corner | 0 ns | -0.216 ns placed, ideal clocks | run 02, a2f4605 |
| Setup, hclk, slow corner | 0 ns | +3.505 ns placed | run 02, a2f4605 |
| Hold, slow and fast | 0 ns | -0.583 ns placed, ideal clocks | run 02, a2f4605 |
| Flip-flops behind clock gates | 90% | 99.8% | run 01, a40887f |
| Idle power | 15% of full load | 1.1% (estimate, no clock tree) | run 03, a2f4605 |
| Two of six hypotheses | 45% of full load | 38.1% (estimate, no clock tree) | run 03, a2f4605 |
| Static IR drop | 3% per rail | not measured yet | |
| DRC, LVS, antennas | none | not run yet (no routed layout) | |

Closed: the RTL and its testbench (all nine runs pass), the placed floorplan, and the first power
estimate. Open: the clock tree, routing, the GDS and a full sign-off run; the cell count, which is
17% above the requirements' 30,000 (specification, section 10).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the flow through global
placement and scan stitching with the floorplan and scan check, the equivalence proof of that
netlist against the RTL, and the early sign-off checks on the stitched layout.

Other targets: `make synth`, `make place`, `make timing`, `make power` (standard-cell power of the
three power runs), `make xcheck` (four-state outputs after reset), `make scan-sim` (shift through
every chain), `make gate-share` (share of gated flip-flops), `make equiv`.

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
| `rtl/` | the RTL, one module per file |
| `tb/` | reference model and self-checking testbench |
| `tests/` | own test inputs, the four-state and scan testbenches, planted faults |
| `flow/` | constraints by mode and the layout scripts |
| `scripts/` | floorplan, gate-share and power checks, pictures |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `runs/` | table and records of the runs |
| `tools/` | tool command lines, the synthesis script and tool versions |
