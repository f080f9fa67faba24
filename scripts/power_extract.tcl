# ============================================================================
# power_extract.tcl
# Routed netlist and typical-corner parasitics of a DEF
# ============================================================================

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(POWER_DEF)

# Fill cells carry no logic, so the netlist leaves them out.
write_verilog -remove_cells $fill_cells $::env(POWER_NETLIST)

# ============================================================================
# Extraction
# ============================================================================

# The typical corner takes the kit's nominal wiring as it is. The flow scales
# the same extraction by 1.12 and 0.88 for slow and fast only.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(POWER_SPEF)
