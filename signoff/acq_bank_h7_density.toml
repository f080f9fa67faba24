# ============================================================================
# acq_bank_h7_density.toml
# Derivative's layout under the kit's density rules
# ============================================================================

include = "signoff/acq_bank_h7.toml"
name    = "acq_bank_h7-density"

# The block carries no fill and no TopMetal2, so the layout is expected to
# fail the kit's minimum densities. This configuration signs nothing off and
# is run with --only drc for the density deck's figures.
[decks]
density = true
