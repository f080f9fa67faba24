# ============================================================================
# acq_bank_eco2_density.toml
# Release 3.1 layout under the kit's density rules
# ============================================================================

include = "signoff/acq_bank_eco2.toml"
name    = "acq_bank_eco2-density"

# The block carries no fill and no TopMetal2, which the chip adds over the
# whole die, so the layout is expected to fail the kit's minimum densities.
# Release 3.1's own configurations leave density off to keep its sign-off
# as recorded, and this one is run with --only drc to give the figures.
[decks]
density = true
