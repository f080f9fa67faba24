# ============================================================================
# acq_bank_eco1.toml
# Sign-off of functional ECO 1, the gap flag
# ============================================================================

include = "signoff/acq_bank.limits.toml"
design  = "build/acq_bank_eco1/src/design.json"

[files]
synth = "build/acq_bank_eco1/synth/acq_bank.v"
def   = "build/acq_bank_eco1/final.def"
gds   = "build/acq_bank_eco1/final.gds"

# ============================================================================
# Frozen release layout
# ============================================================================

# The ECO starts from the routed layout of release 1.0. Only the cells that
# the change adds or removes may differ.
[frozen]
start  = "build/acq_bank/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_det_queue.drop_seen*", "u_det_queue.word0*39*", "u_estimator.held_gap*",
          "u_estimator.held_level*0*", "_29304_", "_56169_", "_56170_", "hold10912"]
reason = """the gap flag adds three flip-flops (the drop memory, bit 39 of the first word read from the queue, \
and the flag held for the descriptor) and removes the level's lowest bit; _29304_ drove bit 39 of the queue's write data, _56169_ and _56170_ the old bit 57 of \
m_axis_tdata, and hold10912 the removed flip-flop, so each drives nothing after the change"""

# ============================================================================
# ECO targets
# ============================================================================

# Cells added, estimated from the patch's synthesis: 3 flip-flops and 12
# gates and ties in the changed cones, 5 buffers of electrical repair (two
# released nets at the fanout limit of 8 each gain a load and take two
# buffers, and the new SRAM data pin one for its slew), and 6 hold buffers
# (two on each new scan input, as release 1.0 has 1.3 hold buffers a scan
# input). No released cell moves, and only the 5 that the change leaves
# without a load are removed (run 19).
[[goal]]
figure = "cells_added"
max    = 26

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 5

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ============================================================================
# Modes
# ============================================================================

# Both modes read one SDC, which selects its clocks by SIGNOFF_MODE.
[[mode]]
name = "func"
sdc  = ["flow/constraints/acq_bank.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/acq_bank.sdc"]

# ============================================================================
# Ports the locked limits leave out
# ============================================================================

# Scan data ports get the constraints' budget of each mode: a quarter of the
# 40 ns shift period in shift, and 1 ns in func, where they are only kept
# timed. scan_en is constant in func, and has 3 ns in shift to leave room for
# its tree inside the crossing bound of 7.35 ns.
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
name      = "scan_en"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
driver    = "sg13g2_buf_4"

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
reason = "counter snapshot and apply sample, held still while the acknowledge is high; the fabric side copies them when the synchronized acknowledge arrives"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "AHB-Lite: NONSEQ and SEQ are served alike, and IDLE and BUSY alike, so only htrans[1] is read"
