# ============================================================================
# detail_route.tcl
# Fill cells and detailed routes
# ============================================================================

source flow/settings.tcl
source flow/read_corners.tcl
read_db $build_dir/global_route.odb

set SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc flow/constraints/acq_bank.sdc
source $platform/setRC.tcl
foreach {layer ohms} $via_resistance {
    set_layer_rc -via $layer -resistance [expr {$ohms * 1e-3}]
}
set_routing_layers -signal $signal_layers -clock $signal_layers

# ============================================================================
# Fill
# ============================================================================

# Decap cells break the kit's Metal1 spacing rule (M1.b), so the rows get
# plain fill cells, placed before routing so that the router sees them.
filler_placement $fill_cells
global_connect
check_placement

# ============================================================================
# Routes
# ============================================================================

file mkdir $build_dir/reports
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/antenna_route.rpt

write_db  $build_dir/routed.odb
write_def $build_dir/routed.def
