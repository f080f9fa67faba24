# ============================================================================
# clock_source.tcl
# Walk from a pin back to its source
# ============================================================================

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return ""
}

# Follows a pin back through buffers, hold delay cells, inverters and clock
# gates to the port or the cell that drives it, and gives {port NAME},
# {inst INSTANCE} or nothing for an undriven net. With gates set to stop,
# a clock gate counts as the source.
proc source_of {iterm {gates through}} {
    set start "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    for {set step 0} {$step < 64} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            foreach port [$net getBTerms] {
                return [list port [$port getName]]
            }
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} $master]} {
            set iterm [$inst findITerm A]
        } elseif {$master eq "sg13g2_slgcp_1" && $gates eq "through"} {
            set iterm [$inst findITerm CLK]
        } else {
            return [list inst $inst]
        }
    }
    error "source_of: no source of $start within 64 cells"
}

# A first stage samples an asynchronous input or a flip-flop of another
# clock.
proc is_first_stage {inst clock} {
    global async_inputs scan_twins
    lassign [source_of [$inst findITerm D]] kind origin
    if {$kind eq "port"} {
        return [expr {$origin in $async_inputs}]
    }
    if {$kind eq "inst" && [[$origin getMaster] getName] in [dict values $scan_twins]} {
        lassign [source_of [$origin findITerm CLK]] origin_kind origin_clock
        return [expr {$origin_clock ne $clock}]
    }
    return 0
}
