# ============================================================================
# equiv_netlist.tcl
# Netlist without scan outputs for equivalence
# ============================================================================

source flow/settings.tcl
source flow/read_views.tcl

set from $::env(EQUIV_FROM)
if {[file extension $from] eq ".odb"} {
    read_db $from
} else {
    read_verilog $from
    link_design $design
}

# The RTL drives scan_out low and the layout drives it from the chains, so
# the ports are compared in neither.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[string match scan_out* [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}
write_verilog $::env(EQUIV_TO)
