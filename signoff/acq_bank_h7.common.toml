# ============================================================================
# acq_bank_h7.common.toml
# Sign-off settings of the derivative and its ECOs
# ============================================================================

include = "signoff/acq_bank_h7.limits.toml"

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
# Modes
# ============================================================================

# Both modes read acq_bank's SDC, which selects its clocks by SIGNOFF_MODE and
# the compute clock's period by CLK_PERIOD.
[[mode]]
name = "func"
sdc  = ["flow/constraints/acq_bank.sdc"]
vars = { CLK_PERIOD = "7.35" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/acq_bank.sdc"]
vars = { CLK_PERIOD = "7.35" }

# scan_en has 3.0 ns in shift, as in acq_bank's 136 MHz grade.
[[timing.port]]
name      = "scan_en"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
driver    = "sg13g2_buf_4"

# ============================================================================
# Goals of the derivative
# ============================================================================

# Size: the specification's sign-off ceiling is 60,000 cells. The goal holds
# the first synthesis's count within 10% of the plan's 34,000.
[[goal]]
figure = "synth_cells"
max    = 37400

# Full-load standard-cell power at 136 MHz, the specification's bound
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 29.5
