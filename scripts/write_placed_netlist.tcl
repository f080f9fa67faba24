# ============================================================================
# write_placed_netlist.tcl
# Verilog netlist of a placed DEF
# ============================================================================

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(NETLIST_DEF)

write_verilog $::env(NETLIST_OUT)
