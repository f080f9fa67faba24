# ============================================================================
# scan_enable_tree.tcl
# Buffers and inverters that fan out scan_en
# ============================================================================

proc scan_enable_tree {block} {
    set tree {}
    set nets [list [[$block findBTerm scan_en] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach pin [$net getITerms] {
                set inst   [$pin getInst]
                set master [[$inst getMaster] getName]
                if {![$pin isInputSignal]} {
                    continue
                }
                if {[string match sg13g2_buf_* $master]} {
                    lappend next [[$inst findITerm X] getNet]
                } elseif {[string match sg13g2_inv_* $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                } else {
                    continue
                }
                lappend tree [$inst getName]
            }
        }
        set nets $next
    }
    return $tree
}
