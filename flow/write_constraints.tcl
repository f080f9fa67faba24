# ============================================================================
# write_constraints.tcl
# Constraints of one mode as read on the routed block
# ============================================================================

source flow/settings.tcl
source flow/read_views.tcl
read_db $build_dir/final.odb

set SIGNOFF_MODE $::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc flow/constraints/acq_bank.sdc

file mkdir [file dirname $::env(CONSTRAINTS_OUT)]
write_sdc -map_hpins $::env(CONSTRAINTS_OUT)
