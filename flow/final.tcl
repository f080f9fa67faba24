# ============================================================================
# final.tcl
# Timing ECO on extracted wires, final database
# ============================================================================

source flow/settings.tcl
source flow/read_corners.tcl
read_db $build_dir/routed.odb

set SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc flow/constraints/acq_bank.sdc
source $platform/setRC.tcl
foreach {layer ohms} $via_resistance {
    set_layer_rc -via $layer -resistance [expr {$ohms * 1e-3}]
}
set_routing_layers -signal $signal_layers -clock $signal_layers

# ============================================================================
# Extracted wires per corner
# ============================================================================

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/routed.spef

set source [open $build_dir/routed.spef]
set text [read $source]
close $source
foreach {corner scale} $capacitance_scale {
    set copy [open $build_dir/routed_$corner.spef w]
    puts -nonewline $copy [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $copy
    read_spef -corner $corner $build_dir/routed_$corner.spef
}
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Repair
# ============================================================================

source flow/scan_enable_tree.tcl
set block     [ord::get_db_block]
set scan_tree [scan_enable_tree $block]
set_dont_touch [get_cells $scan_tree]

remove_fillers
global_route -start_incremental
repair_design

# Sign-off reads some setup paths up to 44 ps lower than this extraction, so
# the ECO aims at 0.2 ns to leave the 160 MHz grade 0.15 ns there.
set eco_setup_margin 0.2
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
global_route -end_incremental
unset_dont_touch [get_cells $scan_tree]

filler_placement $fill_cells
global_connect
check_placement

file mkdir $build_dir/reports
detailed_route -output_drc $build_dir/reports/final_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/antenna_final.rpt

write_db  $build_dir/final.odb
write_def $build_dir/final.def
