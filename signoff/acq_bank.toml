# ============================================================================
# acq_bank.toml
# Sign-off configuration of the acq_bank block
# ============================================================================

include = "signoff/acq_bank.limits.toml"
design  = "design.json"

[files]
synth = "build/acq_bank/synth/acq_bank.v"
def   = "build/acq_bank/final.def"
gds   = "build/acq_bank/final.gds"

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

[[timing.port]]
name      = "scan_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "sg13g2_buf_4"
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
