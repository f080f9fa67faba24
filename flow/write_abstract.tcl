# ============================================================================
# write_abstract.tcl
# Abstract LEF and routed netlist of the block
# ============================================================================

source flow/settings.tcl
source flow/read_views.tcl
read_db $build_dir/final.odb

set view_dir $build_dir/views
file mkdir $view_dir
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

# Fill cells carry no logic, so the netlist leaves them out.
write_verilog -remove_cells $fill_cells $view_dir/$design.v
