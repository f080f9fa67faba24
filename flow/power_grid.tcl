# ============================================================================
# power_grid.tcl
# Rails, Metal5 stripes and TopMetal1 straps
# ============================================================================

source flow/settings.tcl
source flow/read_views.tcl
read_db $build_dir/scan_swap.odb

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Rails and Metal5 both run east to west, so the rails drop straight from the
# TopMetal1 straps, which also carry the block's supply pins. TopMetal2 stays
# with the chip.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe  -grid core -layer Metal1       -width $rail_width  -followpins
add_pdn_stripe  -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# ============================================================================
# SRAM grid
# ============================================================================

# The SRAMs bring VDD!, VDDARRAY! and VSS! up as Metal4 columns. Metal5
# stripes cross both the logic and the array columns and meet the straps.
define_pdn_grid -name sram -macro -cells $sram -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe  -grid sram -layer $stripe_layer -width $stripe_width -pitch $stripe_pitch -offset $stripe_offset
add_pdn_connect -grid sram -layers [list Metal4 $stripe_layer]
add_pdn_connect -grid sram -layers [list $stripe_layer $strap_layer]

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db  $build_dir/power_grid.odb
write_def $build_dir/power_grid.def
