# ============================================================================
# acq_bank_h7_eco1.toml
# Sign-off of release 4.1, the derivative's first ECO
# ============================================================================

include = "signoff/acq_bank_h7.common.toml"
design  = "build/acq_bank_h7_eco1/src/design.json"

[files]
synth = "build/acq_bank_h7_eco1/synth/acq_bank_h7.v"
def   = "build/acq_bank_h7_eco1/final.def"
gds   = "build/acq_bank_h7_eco1/final.gds"

# ============================================================================
# Own bench and faults
# ============================================================================

# Directed runs of frame spacings that the locked testbench leaves out, and
# the clock gates of enabled, disabled and idle slices, which a probe on the
# kit's clock gate cell watches, since the mutants are drawn in a flattened
# copy in which no hierarchical name of the RTL is found
[[extra_bench]]
top       = "acq_bank_frames_tb"
files     = ["tb/acq_model.sv", "tests/frames/acq_bank_frames_tb.sv"]
inc       = ["tb"]
defines   = { ACQ_TOP = "acq_bank_h7", ACQ_HYPOTHESES = "7" }
timescale = "1ns/1ps"
plusargs  = ["+test=word_gap", "+test=frame_drain", "+test=clock_gates"]

# The sign-off's checks stop with an error, not a failed item, when an extra
# bench fails on the RTL, so the fault is shown by the bench's own target.
[[fault]]
name    = "staging_selector_shared"
patch   = "tests/faults/staging_selector_shared.patch"
command = "make h7-eco1-frames-bench"
says    = "for lag 1215 h 4"

# Slice 1's tap gate with its test enable inverted, which passes edges
# without its enable while the slice runs
[[fault]]
name    = "tap_test_enable"
build   = "make h7-eco1-source && patch -p1 -s -d build/acq_bank_h7_eco1/src < tests/frames/tap_test_enable.patch"
command = "make h7-eco1-frames-bench"
says    = "gated edges without their enable while scan_en was low"

# A compute reset placed at every phase of the apply and snapshot handshakes,
# at every order of clk and hclk edges, with every register read checked
[[extra_bench]]
top       = "acq_bank_resets_tb"
files     = ["tests/resets/acq_bank_resets_tb.sv"]
inc       = ["tb"]
defines   = { ACQ_TOP = "acq_bank_h7", ACQ_HYPOTHESES = "7" }
timescale = "1ns/1ps"
plusargs  = ["+test=snapshot_reset", "+test=apply_reset"]

# The patched copy with the snapshot copies' gate opening on the reset again,
# as in release 3.0
[[fault]]
name    = "copies_cleared_by_reset"
build   = "make h7-eco1-source && patch -p1 -s -d build/acq_bank_h7_eco1/src < eco/held_copies/mutants/snapshot_enable_reset.patch"
command = "make h7-eco1-resets-bench"
says    = "SAMPLES read 0 while counters valid is set"

# A one-cycle fabric reset one to three hclk edges after a request rose, with
# the request written again in the first address phase after it, over the
# phases of clk against hclk
[[extra_bench]]
top       = "acq_bank_resets_tb"
files     = ["tests/resets/acq_bank_resets_tb.sv"]
inc       = ["tb"]
defines   = { ACQ_TOP = "acq_bank_h7", ACQ_HYPOTHESES = "7" }
timescale = "1ns/1ps"
plusargs  = ["+test=snapshot_fabric_reset", "+test=apply_fabric_reset"]

# The copy without the ECO's patch, which is release 4.0
[[fault]]
name    = "hold_on_apply_only"
build   = "make h7-eco1-source && patch -R -p1 -s -d build/acq_bank_h7_eco1/src < eco/dropped_acknowledge/rtl.patch"
command = "make h7-fabric-resets-bench"
says    = "expected none, as it completed 2 clk edges after its own Q"

# ============================================================================
# Frozen release layout
# ============================================================================

# The ECO starts from release 4.0's routed DEF, whose cells all stay as they
# are. The two busy nets lose their spans on Metal4 and Metal5 and are routed
# again on Metal2 and Metal3, so wires change on Metal2 to Metal5 and vias on
# Via1 to Via4, and the top metals keep theirs. Metal1 is left out because
# the check counts a Via1 as a Metal1 shape too, and pins are entered anew.
[frozen]
start  = "build/acq_bank_h7/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# No cell is added, removed, resized or moved. One spare NOR2 takes both
# busy bits and drives the delay register's hold term, so five nets change
# their wires: the spare group's tie and the term's old input are trimmed,
# and the two busy nets and the NOR2's output are routed.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 5
