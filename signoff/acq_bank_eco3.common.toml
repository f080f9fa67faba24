# ============================================================================
# acq_bank_eco3.common.toml
# Sign-off settings of both release 3.2 grades
# ============================================================================

include = "signoff/acq_bank.limits.toml"

# The patched RTL's netlist is the reference of equivalence, and the layout
# is the ECO's on release 3.1's routed database.
[files]
synth = "build/acq_bank_eco3/synth/acq_bank.v"
def   = "build/acq_bank_eco3/final.def"
gds   = "build/acq_bank_eco3/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ============================================================================
# Ports the locked limits leave out
# ============================================================================

# Scan data ports get the constraints' budget of each mode: a quarter of the
# 40 ns shift period in shift, and 1 ns in func, where they are only kept
# timed. scan_en is constant in func, and its shift budget is each grade's.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 1.0]
driver    = "sg13g2_buf_4"

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
driver    = "sg13g2_buf_4"

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 1.0]
load_ff   = 10

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 10.0]
load_ff   = 10

[[timing.port]]
name   = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "hclk"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "det_flag"
modes     = ["shift"]
output_ns = [0.0, 2.9]
load_ff   = 10

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous compute reset, released through the two-stage reset synchronizer"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in shift the reset synchronizer's flip-flops are scan flip-flops whose data input is the chain, so the raw reset reaches them only through the scan multiplexer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.apply_request", "u_ahb_regs.snapshot_request",
          "u_config_cdc.apply_done", "u_config_cdc.snapshot_done", "u_reset_sync.u_sync.q"]
reason = "request and acknowledge levels of the apply and snapshot four-phase handshakes, and the compute reset status, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.step_word[*].step_lane[*].value", "u_ahb_regs.fabric_enable",
          "u_ahb_regs.code_word[*].code_lane[*].value", "u_ahb_regs.factor_lane[*].value"]
reason = "fabric configuration, held still while apply busy; the compute side loads it only on apply_load, which follows from the synchronized apply request"

[[crossing]]
scheme = "qualified"
from   = ["u_config_cdc.count_samples", "u_config_cdc.count_detections", "u_config_cdc.count_drops",
          "u_config_cdc.count_descriptors", "u_config_cdc.applied_sample"]
reason = "counter snapshot and apply sample, held still from their load until the next request is taken, through a compute reset too; the fabric side copies them when the synchronized acknowledge arrives"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "AHB-Lite: NONSEQ and SEQ are served alike, and IDLE and BUSY alike, so only htrans[1] is read"

# ============================================================================
# Frozen release layout
# ============================================================================

# The ECO starts from release 3.1's routed DEF, whose cells all stay as they
# are. The two busy nets lose their spans on Metal4 and Metal5 and are routed
# again on Metal2 and Metal3, so wires change on Metal2 to Metal5 and vias on
# Via1 to Via4, and the top metals keep theirs. Metal1 is left out because
# the check counts a Via1 as a Metal1 shape too, and pins are entered anew.
[frozen]
start  = "build/acq_bank_eco2/final.def"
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

# ============================================================================
# Own bench and faults
# ============================================================================

# Directed runs of frame spacings that the locked testbench leaves out
[[extra_bench]]
top       = "acq_bank_frames_tb"
files     = ["tb/acq_model.sv", "tests/frames/acq_bank_frames_tb.sv"]
inc       = ["tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=word_gap", "+test=frame_drain"]

# The sign-off's checks stop with an error, not a failed item, when an extra
# bench fails on the RTL, so the fault is shown by the bench's own target.
[[fault]]
name    = "staging_selector_shared"
patch   = "tests/faults/staging_selector_shared.patch"
command = "make frames-bench"
says    = "for lag 1215 h 4"

# A compute reset placed at every phase of the apply and snapshot handshakes,
# at every order of clk and hclk edges, with every register read checked
[[extra_bench]]
top       = "acq_bank_resets_tb"
files     = ["tests/resets/acq_bank_resets_tb.sv"]
inc       = ["tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=snapshot_reset", "+test=apply_reset"]

# The patched copy with the snapshot copies' gate opening on the reset again,
# as in release 3.0
[[fault]]
name    = "copies_cleared_by_reset"
build   = "make eco3-source && patch -p1 -s -d build/acq_bank_eco3/src < eco/held_copies/mutants/snapshot_enable_reset.patch"
command = "make eco3-resets-bench"
says    = "SAMPLES read 0 while counters valid is set"

# A one-cycle fabric reset one to three hclk edges after a request rose, with
# the request written again in the first address phase after it, over the
# phases of clk against hclk
[[extra_bench]]
top       = "acq_bank_resets_tb"
files     = ["tests/resets/acq_bank_resets_tb.sv"]
inc       = ["tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=snapshot_fabric_reset", "+test=apply_fabric_reset"]

# The copy without the ECO's patch, which is release 3.1
[[fault]]
name    = "hold_on_apply_only"
build   = "make eco3-source && patch -R -p1 -s -d build/acq_bank_eco3/src < eco/dropped_acknowledge/rtl.patch"
command = "make fabric-resets-bench"
says    = "expected none, as it completed 2 clk edges after its own Q"
