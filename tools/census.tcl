# ============================================================================
# census.tcl
# Synthesis with every module kept, for counts by unit
# ============================================================================

set census 1
source [file join [file dirname [info script]] synth.tcl]
