# ============================================================================
# read_corners.tcl
# Technology, cell and SRAM views at slow and fast
# ============================================================================

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
