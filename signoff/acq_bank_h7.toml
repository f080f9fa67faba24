# ============================================================================
# acq_bank_h7.toml
# Sign-off of the derivative with seven hypotheses
# ============================================================================

include = "signoff/acq_bank_h7.common.toml"
design  = "design_h7.json"

[files]
synth = "build/acq_bank_h7/synth/acq_bank_h7.v"
def   = "build/acq_bank_h7/final.def"
gds   = "build/acq_bank_h7/final.gds"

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
command = "make h7-frames-bench"
says    = "for lag 1215 h 4"

# Slice 1's tap gate with its test enable inverted, which passes edges
# without its enable while the slice runs
[[fault]]
name    = "tap_test_enable"
build   = "make h7-source && patch -p1 -s -d build/acq_bank_h7/src < tests/frames/tap_test_enable.patch"
command = "make h7-frames-bench"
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
build   = "make h7-source && patch -p1 -s -d build/acq_bank_h7/src < eco/held_copies/mutants/snapshot_enable_reset.patch"
command = "make h7-resets-bench"
says    = "SAMPLES read 0 while counters valid is set"
