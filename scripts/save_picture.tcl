# ============================================================================
# save_picture.tcl
# Layout picture of a placed or routed DEF
# ============================================================================

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# Supply nets would hide the cells at this scale.
gui::set_display_controls "Nets/Power"  visible false
gui::set_display_controls "Nets/Ground" visible false

# Without -area the offscreen view has no size and nothing is written.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 2.0}]
save_image -area $area -resolution $resolution $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
    error "save_picture: no picture written"
}
