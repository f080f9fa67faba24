# ============================================================================
# idle_cells_test.tcl
# Idle cell removal on a small netlist
# ============================================================================

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_liberty [lindex $slow_libs 0]
read_verilog tests/idle_cells/idle_chain.v
link_design idle_chain

set block [ord::get_db_block]
source $::env(IDLE_CELLS_SCRIPT)
set removed [remove_idle_cells $block]

set left [lsort [lmap inst [$block getInsts] { $inst getName }]]
puts "idle_cells_test: $removed removed, left: $left"
if {$removed != 4 || $left ne "kept spare_test_nand2_0 spare_test_tie"} {
    puts "idle_cells_test: FAIL, expected 4 removed and kept with the spare gate and its tie left"
    exit 1
}
puts "idle_cells_test: PASS"
