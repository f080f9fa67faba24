# ============================================================================
# congestion_map.tcl
# Global routing usage map of a placed layout
# ============================================================================

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(MAP_DEF)

# The map is the open global router's usage with the flow's layers and
# adjustments. Its overflow count can differ from the flow's router's.
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing LogScale 0
gui::set_heatmap Routing rebuild

save_image -area $::env(MAP_AREA) -resolution $::env(MAP_RESOLUTION) $::env(MAP_PNG)
if {![file exists $::env(MAP_PNG)]} {
    error "congestion_map: no map written"
}
