# ============================================================================
# global_route.tcl
# Global routes, repair on them and antenna diodes
# ============================================================================

source flow/settings.tcl
source flow/read_corners.tcl
read_db $build_dir/clock_tree.odb

set SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc flow/constraints/acq_bank.sdc
source $platform/setRC.tcl
foreach {layer ohms} $via_resistance {
    set_layer_rc -via $layer -resistance [expr {$ohms * 1e-3}]
}
set_routing_layers -signal $signal_layers -clock $signal_layers

# ============================================================================
# Routes
# ============================================================================

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Repair
# ============================================================================

# The scan_en tree stays as shift mode left it.
source flow/scan_enable_tree.tcl
set block     [ord::get_db_block]
set scan_tree [scan_enable_tree $block]
set_dont_touch [get_cells $scan_tree]

global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
global_route -end_incremental
global_connect
unset_dont_touch [get_cells $scan_tree]

# ============================================================================
# Antennas
# ============================================================================

repair_antennas $antenna_diode -ratio_margin $antenna_margin
global_connect
check_placement
check_antennas -report_file $build_dir/reports/antenna_global.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db  $build_dir/global_route.odb
write_def $build_dir/global_route.def
