# ============================================================================
# acq_bank_eco3.toml
# Sign-off of release 3.2 at 136 MHz
# ============================================================================

include = "signoff/acq_bank_eco3.common.toml"
design  = "build/acq_bank_eco3/src/design.json"

# ============================================================================
# Modes
# ============================================================================

# Both modes read one SDC, which selects its clocks by SIGNOFF_MODE and the
# compute clock's period by CLK_PERIOD.
[[mode]]
name = "func"
sdc  = ["flow/constraints/acq_bank.sdc"]
vars = { CLK_PERIOD = "7.35" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/acq_bank.sdc"]
vars = { CLK_PERIOD = "7.35" }

# ============================================================================
# Scan enable
# ============================================================================

# scan_en has 3.0 ns in shift, which leaves its buffer tree room inside the
# crossing bound of 7.35 ns.
[[timing.port]]
name      = "scan_en"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
driver    = "sg13g2_buf_4"

# ============================================================================
# Goals of the 136 MHz grade, as for release 3.0
# ============================================================================

# Size: at most 5% over the requirements' 30,000 cells
[[goal]]
figure = "synth_cells"
max    = 31500

# Outline frozen at the release 2.0 RTL freeze: 183 rows by 6,037 sites, a
# 2,950.56 x 737.10 um die (4.003:1) that the frozen instance area of
# 1,043,027 um2 fills to 52.03%
[[goal]]
figure = "die_area_um2"
max    = 2175000

# Standard-cell power at the sign-off workload, 10% under release 1.1's
# 34.495 mW (64.650 mW less 30.155 mW of SRAMs, run 20)
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 31.05
