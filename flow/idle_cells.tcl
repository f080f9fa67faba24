# ============================================================================
# idle_cells.tcl
# Removal of cells that drive nothing
# ============================================================================

# A cell goes when none of its outputs reaches a pin or a port, and so does
# each driver that its removal leaves without a load. The queue holds names,
# since a driver can enter it again and be removed before its older entry
# comes up, and the database refuses a destroyed instance.
proc remove_idle_cells {block} {
    set queue [lmap inst [$block getInsts] { $inst getName }]
    set removed 0
    while {[llength $queue] > 0} {
        set inst  [$block findInst [lindex $queue end]]
        set queue [lrange $queue 0 end-1]
        if {$inst eq "NULL"} {
            continue
        }
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
            continue
        }

        # Spare cells drive nothing until a metal-only change wires them in,
        # so they are kept by name.
        if {[string match ${::spare_prefix}* [$inst getName]]} {
            continue
        }

        set outputs 0
        set loaded  0
        set inputs  {}
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {[$pin isOutputSignal]} {
                incr outputs
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                    incr loaded
                }
            } elseif {[$pin isInputSignal] && $net ne "NULL"} {
                lappend inputs $net
            }
        }
        if {$outputs == 0 || $loaded > 0} {
            continue
        }

        set output_nets {}
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                lappend output_nets [$pin getNet]
            }
        }
        puts "removed [$inst getName] ([$master getName]), which drives nothing"
        odb::dbInst_destroy $inst
        incr removed
        foreach net $output_nets {
            odb::dbNet_destroy $net
        }
        foreach net [lsort -unique $inputs] {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
                continue
            }
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    lappend queue [[$pin getInst] getName]
                }
            }
        }
    }
    return $removed
}
