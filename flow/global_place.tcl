# ============================================================================
# global_place.tcl
# Timing-driven global placement and constraint checks
# ============================================================================

source flow/settings.tcl
source flow/read_views.tcl
read_db $build_dir/power_grid.odb

set SIGNOFF_MODE func
read_sdc flow/constraints/acq_bank.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

# ============================================================================
# Constraint checks
# ============================================================================

# Every endpoint must be timed before placement can aim at it.
file mkdir $build_dir/reports
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $build_dir/reports/check_setup.rpt
if {[file size $build_dir/reports/check_setup.rpt] > 0} {
    error "global_place: constraints leave gaps, see $build_dir/reports/check_setup.rpt"
}

# ============================================================================
# Placement
# ============================================================================

global_placement -timing_driven -density $place_density

# Timing-driven placement keeps some of its trial buffers, and one can be
# left with no load.
source flow/idle_cells.tcl
puts "global_place: [remove_idle_cells [ord::get_db_block]] cells that drive nothing removed"

write_db  $build_dir/global_place.odb
write_def $build_dir/global_place.def
