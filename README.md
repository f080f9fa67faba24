# Denholm-ACQ acquisition bank

Denholm-ACQ is one polarization's matched-filter burst acquisition bank for a satellite
return-link gateway demodulator, hardened on IHP SG13G2 as the flat block `acq_bank`. It takes one
4-bit complex sample every 32 cycles of a 160 MHz or 136 MHz clock, derotates it for six Doppler hypotheses,
correlates each stream against a programmable 256-chip QPSK code in six 64x64 SRAM delay lines,
finds local maxima above a CFAR threshold, and sends each detection as a 64-bit descriptor. A
32-bit AHB-Lite slave on a 66 MHz fabric clock holds the configuration.

<img src="doc/images/acq_bank_units.png" width="800" alt="acq_bank placed cells coloured by unit">

The picture shows the routed block of release 3.1 with its cells coloured by unit: the slice SRAMs
h0 to h5 in rows along both long edges, the queue SRAM in the spine, the spine's units between
them, and the pin groups on the west, north and south edges
(`make unit-picture BUILD=build/acq_bank_eco2`). Its cells and their places are release 3.0's.

## Targets and results

The block is **signed off** in five releases, each named by the commit of its design.

- Release 1.0 is commit c4044fc. `make signoff` from a clean checkout gave SIGNOFF PASS (run 16),
  and so did the release run on the same build (run 17).
- Release 1.1 is commit a94803c. It added the descriptor's gap flag as a functional ECO on release
  1.0's routed database. `make signoff` from a clean checkout gave SIGNOFF PASS for both layouts
  (run 20), and the release run of the ECO configuration gave SIGNOFF PASS (run 21).
- Release 2.0 is commit 9915652. It keeps release 1.1's function, with the gap flag folded into the
  RTL, at 16% fewer cells and 29% less standard-cell power, on a new, smaller outline. `make signoff`
  from a clean checkout gave SIGNOFF PASS (run 26), and so did the release run on the same build
  (run 27) and `make signoff` again from a clean checkout of aca110b, the last commit that touches
  a script (run 28).
- Release 3.0 is commit 6e7c625. It is one layout signed off at two grades of the compute clock,
  160 MHz and 136 MHz, on release 2.0's die with every pin at its release 2.0 position, with
  release 2.0's function and 152 spare cells for a later metal-only change. `make signoff` from a
  clean checkout signed off both grades (run 33), and so did the release run of each grade (run 34).
- Release 3.1 is commit e77a057. It is a metal-only change of release 3.0's routed database at
  both grades: the compute-side counter copies and apply sample are held through a compute reset,
  so that a counter or APPLIED_SAMPLE read never returns cleared values (review table, R28). No
  cell is added, removed, resized or moved, no spare cell is used, and six masks change, Via1 to
  Metal4. `make signoff` from a clean checkout rebuilt release 3.0, applied the ECO and signed off
  both releases at both grades (run 37), and the release run of each 3.1 grade passed (run 38).
  Since the derivative's scripts came in, a clean checkout still rebuilds both routed DEFs to the
  same MD5s and signs off all four configurations (run 44).

The table gives each target of the specification against the figures of the five releases: run
16 for release 1.0, run 20 for release 1.1, run 26 for release 2.0, run 33 for both grades of
release 3.0 and run 37 for both grades of release 3.1. Runs are recorded in `runs/`. Every output of release 2.0, at every clock edge of the
testbench's twelve runs, equals that of release 1.1, and every output of release 3.0 equals that
of release 2.0 (`make trace-compare`). The limits of release 3.0 at 160 MHz are the same as at
136 MHz, with the compute clock at 6.25 ns, the crossing bounds at 6.25 ns, the latency in cycles
of the faster clock, and full-load power at most 32.3 mW.

| Target | Limit | Release 1.0 (c4044fc, run 16) | Release 1.1 (a94803c, run 20) | Release 2.0 (9915652, run 26) | Release 3.0, 160 MHz (6e7c625, run 33) | Release 3.0, 136 MHz (6e7c625, run 33) | Release 3.1, 160 MHz (e77a057, run 37) | Release 3.1, 136 MHz (e77a057, run 37) |
|---|---|---|---|---|---|---|---|---|
| Throughput | 32 cycles per sample | 32.00 | 32.00 | 32.00 | 32.00 | 32.00 | 32.00 | 32.00 |
| Detection latency | 84 cycles | 73 | 73 | 73 | 73 | 73 | 73 | 73 |
| Cells (synthesized) | about 30,000; 60,000 ceiling; 31,500 for 2.0 and 3.0 | 36,602 (open) | 36,729 for the patched RTL | 30,902 | 30,716 (at 6.25 ns) | same netlist | 30,705 for the patched RTL | same netlist |
| Outline | 4:1 at 52%, die at most 2,386,000 um2 | 3,084.48 x 771.12 um (4.000:1), 52.00% | unchanged (frozen) | 2,950.56 x 737.10 um (4.003:1), 2,174,858 um2, 52.03% | release 2.0's die and pins; instances 51.6% | same layout | release 3.0's layout, frozen | same layout |
| Setup, slow corner, func / shift | 0 ns | +0.770 / +0.363 ns | +0.769 / +0.362 ns | +0.762 / +0.523 ns | +0.226 / +0.575 ns | +1.326 / +0.575 ns | +0.084 / +0.576 ns | +1.184 / +0.576 ns |
| Hold, fast / slow corner | 0 ns | +0.095 / +0.342 ns | +0.095 / +0.333 ns | +0.124 / +0.376 ns | +0.049 / +0.169 ns | +0.049 / +0.169 ns | +0.049 / +0.169 ns | +0.049 / +0.169 ns |
| Register skew, clk / hclk, slow | 0.35 ns; 0.31 ns for 3.0 | 0.284 / 0.101 ns | 0.284 / 0.101 ns | 0.329 / 0.062 ns | 0.293 / 0.074 ns (bound 0.31) | 0.293 / 0.074 ns (bound 0.31) | 0.293 / 0.074 ns (bound 0.31) | 0.293 / 0.074 ns (bound 0.31) |
| SRAM clock lead, slow | 0.40 ns | 0.778 ns | 0.779 ns | 1.023 ns | 1.021 ns | 1.021 ns | 1.021 ns | 1.021 ns |
| Flip-flops behind clock gates | 90% | 99.8% | 99.8% | 99.8% | 99.8% | 99.8% | 99.8% | 99.8% |
| Standard-cell power, full load | 32.3 mW for 2.0 and 3.0 | 35.844 mW | 35.847 mW | 25.492 mW | 28.958 mW | 24.647 mW | 28.958 mW | 24.647 mW |
| Idle standard-cell power | 15% of full load | 5.1% | 5.1% | 6.8% (1.739 mW) | 6.9% (1.992 mW) | 7.1% (1.752 mW) | 6.9% (1.992 mW) | 7.1% (1.752 mW) |
| Two of six hypotheses | 45% of full load | 42.2% | 42.2% | 44.0% (11.221 mW) | 44.1% (12.759 mW) | 44.1% (10.878 mW) | 44.1% (12.759 mW) | 44.1% (10.878 mW) |
| Hold buffers on scan data | 528 for 2.0 | 1,056 (run 18) | - | 472 (run 25) | 12 (run 32) | same layout | 12, release 3.0's cells | same layout |
| Static IR drop | 3% per rail | 0.076% | 0.076% | 0.086% | 0.109% | 0.092% | 0.109% | 0.092% |
| DRC, LVS, antennas, router | none | 0, pass, 0, 0 | 0, pass, 0, 0 | 0, pass, 0, 0 | 0, pass, 0, 0 | 0, pass, 0, 0 | 0, pass, 0, 0 | 0, pass, 0, 0 |
| Mutants caught, all / control | 85% / 70% | 93.3% / 85.0% | 93.3% / 85.0% | 93.3% / 85.0%; 7 of 7 of the gap flag (`make gap-mutants`) | 96.7% / 85.0% with the frame spacing bench; 93.3% / 80.0% by the testbench alone | the same | 96.7% / 95.0% with the extra benches; 93.3% / 80.0% by the testbench alone | the same |
| Line and branch coverage | 90% | 99.3% / 98.1% | 99.3% / 98.1% | 99.3% / 98.0% | 99.3% / 98.0% | 99.3% / 98.0% | 99.3% / 97.6% | 99.3% / 97.6% |

Closed in release 2.0: the cell count (3% above 30,000), the power recovery, the hold buffers on
scan data and on SRAM inputs, whose cause was the SRAM clock lead at the fast corner, and the
idle-cell removal's double visit. Open in release 2.0: the block has no fill, and the sign-off
configurations leave the command's density check off. Run on release 3.1 (run 39), it finds every
layer but GatPoly under the kit's minimum density, which the chip's fill step must add
(integration notes, section 5.1). The SPEF corners are one
nominal extraction scaled by 1.12 and 0.88. The Liberty views' clock-to-output arcs leave out the
5% OCV derate, which the chip must apply. Five mutant survivors change no output (run 26). Two of
six stands one point under its limit, the clk register skew 21 ps under its bound, and the shared
logic takes 20.1% of full load against the plan's allowance of 17.5%. The testbench, which is
locked, has no run with a sample accepted one cycle after a frame's end at a word start (review
table, R20).

Closed in release 3.0: the 160 MHz grade on release 2.0's die and pins, with the size target met
by staging words of fixed roles (run 30); the directed run of R20 and a better test of the two
busy-term survivors, in the project's own frame spacing bench (`make frames-bench`, an extra
bench of the sign-off's coverage and mutant checks); the cause of every hold buffer class, with
843 buffers down to 52 (run 32); one clock-source walk in the flow; and the skew bound derived for
6.25 ns. Open in release 3.0: every open item of release 2.0 on fill, SPEF corners and the Liberty
derate stays. Two of six stands 0.9 points under its limit at both grades, the clk register skew
17 ps under its bound of 0.31 ns, fast-corner hold at sign-off +0.049 ns, and the shared logic
takes 20.8% of full load against the plan's allowance of 17.5%. Four mutant survivors change no
output (run 33). The slice's staging change has no equivalence proof against its release 2.0 form, since
the registers do not line up, and rests on the testbench and the trace check.

Closed in release 3.1: the compute reset that can tear a counter or APPLIED_SAMPLE read (R28),
with a bench of the project's own that places a compute reset at every phase of both handshakes
and fails on release 3.0 (`make resets-bench`, `make resets-bench-fails`); survivors 108 and 110
of run 33, now killed by that bench (R35); and CI time, now 6 to 11 minutes, since the equivalence
proof runs on eight threads, in attempts (R34, run 36). Open in release 3.1: every open item of
release 3.0 but these, and two mutant survivors that change no output (8 and 95).
The 160 MHz grade's setup slack falls from +0.226 to +0.084 ns, because the weak driver of the
apply load now also drives the 180 um branch to the applied-sample gate, and no spare cell stands
near enough to buffer it (run 35).
`doc/release.rst` lists every open item.

## Derivative acq_bank_h7 (in development)

`acq_bank_h7` is a second block from the same sources: release 3.1's function at seven
hypotheses, with eight SRAMs, ID 0xAC01_0007, ENABLE bits 6:0 and STEP registers up to 0x058, at
the 136 MHz grade only (specification, section 13). Its RTL froze at commit 52f86cf (run 43). Its
first full pass gave SIGNOFF PASS (run 42), and so did a clean checkout (run 44), while one of the
project's own checks misses: the clock report's insertion delay. It is not a release. Closure of that miss, its hand-off views and its
release follow.

<img src="doc/images/acq_bank_h7_routed.png" width="800" alt="acq_bank_h7 routed layout">

The picture shows its routed layout: h0 to h2 along the north edge, h3 to h5 along the south edge,
and h6's SRAM on the queue SRAM in the spine east of the centre (`make h7-route`).

| Target | Limit | `acq_bank_h7`, first full pass (f9ebe64, runs 40 to 42) |
|---|---|---|
| Throughput | 32 cycles per sample | 32.00 |
| Detection latency | 84 cycles | 73 |
| Cells (synthesized) | about 34,000 (plan); 60,000 ceiling | 33,860 at 7.35 ns (run 40) |
| Outline | 4:1 at 52%, frozen at RTL freeze | 3,102.24 x 774.90 um (4.003:1), 2,403,926 um2, 52.07% (run 43) |
| Setup, slow corner, func / shift | 0 ns | +0.478 / +0.434 ns |
| Hold, fast / slow corner | 0 ns | +0.046 / +0.141 ns |
| Register skew, clk / hclk, slow | 0.35 ns | 0.298 / 0.057 ns |
| Clock insertion, slow | 2.5 ns | **2.530 ns (open)** |
| SRAM clock lead, slow | 0.40 ns | 1.102 ns |
| Flip-flops behind clock gates | 90% | 99.8% |
| Standard-cell power, full load | 29.5 mW | 27.960 mW |
| Idle standard-cell power | 15% of full load | 6.5% (1.820 mW) |
| Two of seven hypotheses | 45% of full load | 39.3% (10.997 mW) |
| Static IR drop | 3% per rail | 0.088% |
| DRC, LVS, antennas, router | none | 0, pass, 0, 0 |
| Mutants caught, all / control | 85% / 70% | 100% / 95.0% with the extra benches, 93.3% / 85.0% by the testbench alone (run 48; 96.7% / 95.0% in run 42) |
| Line and branch coverage | 90% | 99.3% / 97.6% |

Closed for the derivative: its plan's review (review table, section 6: D1 to D4, E1 and E2), the
testbench and model at seven hypotheses with the six-hypothesis runs printing their lines
unchanged (`make bench-lines`, and `bench-lines-fails` on a changed bench), directed runs of what
seven adds, among them lags of four candidates against a nearly empty and a full queue, its first synthesis, placement and full pass, its RTL freeze and outline, and
mutant survivor 8, which the frame spacing bench's clock gate run kills (run 48). Open:
the clock insertion of 2.530 ns against 2.5 ns (`signoff/pending`), a die limit that the locked
limits do not carry yet (its configuration holds 2,404,000 um2 with a goal), 20 gcell edges over
capacity at global routing, the code bus's first leg of about 2,070 um between registers, the
shared logic at 25.2% of full load against the plan's 17.5%, mutant survivor 95 of release 3.1,
which no two-state run shows at a port and the four-state check catches (run 48), and no hand-off
views, release run or fast-corner clock report.

## Release

`doc/release.rst` gives, for each release, its commit, its sign-off runs, what it closes and leaves
open, how to build its hand-off views, and how to rebuild releases 1.0, 1.1, 2.0 and 3.0.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the lock, design
and bench checks of both release 3.1 grades on the patched RTL, the lock, design and bench checks
of `acq_bank_h7` with its early constraint checks on its synthesized netlist, the flow through
global placement, scan stitching and the spare cells with the floorplan and scan check, the
equivalence proof of the stitched netlist against the RTL, and the early sign-off checks on the
stitched layout. It took 384 to 623 s in three recorded runs before the derivative (run 36), and
478 and 691 s with it (run 44).

`make signoff` rebuilds everything from a clean checkout, release 3.0 first: synthesis, layout to GDS at 6.25 ns, the
hand-off views (`make views`: LEF, Liberty at the slow and fast corners, the routed and
scan-inserted netlists, SPEF, and the SDC of each grade and mode), the project's own checks on the
routed layout, the gap flag mutants, the frame spacing bench, the pin check, and the whole sign-off
of each grade: `signoff/acq_bank_160.toml` (160 MHz, `make signoff-160`) and
`signoff/acq_bank.toml` (136 MHz, `make signoff-136`). It then applies release 3.1's patch to a
copy of the RTL (`eco/held_copies/rtl.patch`, `make eco2-source`), runs the ECO stage on the
routed DEF (`make eco2-layout`, into `build/acq_bank_eco2/`), builds the ECO's views, hand-off
folder and checks, the compute reset bench and the held-copy mutants, and signs off
`signoff/acq_bank_eco2_160.toml` and `signoff/acq_bank_eco2.toml` (`make signoff-eco2-160`,
`make signoff-eco2-136`). It builds `acq_bank_h7` from its sources (`make h7-source`: `rtl/`
with release 3.1's patch, the top renamed, seven hypotheses) to GDS and views at 7.35 ns into
`build/acq_bank_h7/`, runs its frame spacing and compute reset benches, and signs off
`signoff/acq_bank_h7.toml` (`make signoff-h7`). Last it runs the derivative's own checks on its
layout (`make h7-checks`), whose clock report misses its insertion bound (`signoff/pending`), so
`make signoff` ends with that failure after every sign-off has run. Every reader of the SDC names
its grade in `CLK_PERIOD` (6.25 or 7.35), which the Makefile sets to 6.25 for `acq_bank`'s layout
and 7.35 for the derivative's.

Other targets: `make synth`, `make place`, `make route`, `make gds`, `make views`, `make handoff`
(the views and the three power reports of each grade in one folder with a manifest), `make power`
and `make power-routed` (standard-cell power of the three power runs, before and after layout, the
routed one at both grades),
`make xcheck` (four-state outputs after reset, and on the RTL every control register, also after a
compute reset in mid-traffic; `xcheck-fails` shows it failing on two copies), `make scan-sim`
(shift through every chain), `make gate-share` (share of gated flip-flops), `make clock-report` (skew, insertion delay, SRAM clock
lead and utilization at both corners and both periods), `make check-pins` and `check-pins-fails`
(every signal pin at its release 2.0 position, and a moved pin refused), `make check-abstract`, `make compare-views`,
`make integration-tables`, `make unit-picture`, `make equiv`, `make hold-census` (hold buffers by
the endpoints they serve), `make gap-mutants` (mutants of the gap flag logic, each to be killed by
a bench run; `make gap-mutants-fails` shows that the script fails on a mutant that changes
nothing), `make trace-compare` (every port and the slices' lag bundle at every clock edge of the
twelve bench runs, against the RTL of commit 9915652, release 2.0; `make trace-compare-fails`
shows it failing on two broken copies), `make frames-bench` (the project's own frame spacing
bench, with a run that watches every clock gate; `frames-bench-gates-fails` shows it failing on
two copies), `make idle-cells-test` and `idle-cells-test-fails` (the idle-cell removal on a netlist
whose cells end in nothing, and the old scripts failing on it). `make census` counts cells by unit
at the period in `CLK_PERIOD` (run 22), `scripts/outline.py` derives the frozen outline from the
instance area, and `scripts/pin_table.py` wrote the pin table from release 2.0's routed DEF.
`make eco2-handoff` gathers release 3.1's views and power reports, `make eco2-masks` compares its
GDS with release 3.0's mask by mask, `make eco2-endpoints` times the rewired nets before and after,
`make eco2-picture` draws them, `make eco2-mutants` (and `eco2-mutants-fails`) runs the held-copy
mutants, and `make resets-bench`, `resets-bench-fails` and `resets-bench-gates` run the compute
reset bench on the patched RTL, on release 3.0's RTL and on a netlist, and
`resets-bench-edges-fails` shows it failing on copies with a late acknowledge or request, and
`resets-bench-entry-fails` on copies whose reset edge comes one edge late or early.
`make bench-lines` runs every run of the testbench, the frame spacing bench and the compute reset
bench at six hypotheses against the benches of commit 9836d4d and compares their printed lines
(`bench-lines-fails` shows it failing on a changed bench). For the derivative, `make h7-synth`,
`h7-census`, `h7-place`, `h7-timing`, `h7-route`, `h7-gds`, `h7-views`, `h7-checks`,
`h7-frames-bench`, `h7-resets-bench`, `h7-pin-table` (the scaled pin table against its generator)
and the fails targets `h7-pin-table-fails` and `h7-check-floorplan-fails` run the same steps in
its folder.
`make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`.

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
| `doc/release.rst` | releases 1.0 to 3.1: commits, sign-off runs, closed and open items, views |
| `rtl/` | the RTL, one module per file |
| `tb/` | reference model, self-checking testbench, and the defaults that every bench includes |
| `tests/` | own test inputs, the four-state and scan testbenches, the frame spacing bench, the compute reset bench, planted faults, gap flag mutants, the trace check, the bench line comparison, the idle-cell test |
| `eco/` | release 3.1's RTL patch, its mutants and their runner |
| `flow/` | constraints by mode, the layout scripts, and the pin tables of both blocks |
| `scripts/` | floorplan, clock, gate-share, power and abstract checks, hand-off, pictures, hold census, unit census, outline, the ECO's mask comparison and rewired-net timing |
| `signoff/` | sign-off configuration of each grade of releases 3.0 and 3.1 and their shared settings, of `acq_bank_h7`, and of the density run on release 3.1, the specification's limits of both blocks, open items |
| `runs/` | table and records of the runs |
| `tools/` | tool command lines, the synthesis script and tool versions |
