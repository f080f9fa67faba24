# ============================================================================
# acq_bank_eco3_160.toml
# Sign-off of release 3.2 at 160 MHz
# ============================================================================

include = "signoff/acq_bank_eco3.common.toml"
name    = "acq_bank_eco3-160"
design  = "build/acq_bank_eco3/src/design_160.json"

# ============================================================================
# Modes
# ============================================================================

# The same SDC as the 136 MHz grade, at the faster compute clock, whose
# period also bounds the crossings
[[mode]]
name = "func"
sdc  = ["flow/constraints/acq_bank.sdc"]
vars = { CLK_PERIOD = "6.25" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/acq_bank.sdc"]
vars = { CLK_PERIOD = "6.25" }

# ============================================================================
# Scan enable
# ============================================================================

# scan_en has 1.9 ns in shift, which leaves its buffer tree room inside the
# crossing bound of 6.25 ns.
[[timing.port]]
name      = "scan_en"
modes     = ["shift"]
input_ns  = [0.0, 1.9]
driver    = "sg13g2_buf_4"

# ============================================================================
# Goals of the 160 MHz grade, as for release 3.0
# ============================================================================

# Compute clock and crossing bounds at 6.25 ns, where the specification's
# limits leave them at 136 MHz
[[goal]]
figure = "period_ns"
max    = 6.25

[[goal]]
figure = "max_delays_ns"
max    = 6.25

# Size as for release 2.0
[[goal]]
figure = "synth_cells"
max    = 31500

# Release 2.0's die, 2,950.56 x 737.10 um
[[goal]]
figure = "die_area_um2"
max    = 2175000

# Standard-cell power at the sign-off workload at 160 MHz, within the full
# load bound of the grade
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 32.3
