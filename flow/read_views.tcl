# ============================================================================
# read_views.tcl
# Technology, cell and SRAM views at the slow corner
# ============================================================================

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
    read_liberty $lib
}
