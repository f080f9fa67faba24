# ============================================================================
# timing_view.tcl
# Liberty model of the block at one corner
# ============================================================================

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $build_dir/final.odb

# One corner a session, because with both loaded the fast model takes the
# slow clock-to-output. The SDC copy has no set_driving_cell, which would
# otherwise count into every arc of the model.
set SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set view_dir $build_dir/views
read_spef $view_dir/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
