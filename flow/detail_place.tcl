# ============================================================================
# detail_place.tcl
# Legal placement of the stitched design
# ============================================================================

source flow/settings.tcl
source flow/read_views.tcl
read_db $build_dir/spare_cells.odb

detailed_placement
optimize_mirroring
check_placement -verbose

write_db  $build_dir/placed.odb
write_def $build_dir/placed.def
