# ============================================================================
# scan_stitch.tcl
# Scan chains by location, scan_en buffer tree
# ============================================================================

source flow/settings.tcl
source flow/read_views.tcl
read_db $build_dir/global_place.odb

set block [ord::get_db_block]

# ============================================================================
# Flip-flops by clock
# ============================================================================

# Walks back from a pin through buffers, inverters and clock gates to the
# port that drives it, or to the flip-flop whose output it is.
proc source_of {iterm} {
    for {set step 0} {$step < 64} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            foreach port [$net getBTerms] {
                return [list port [$port getName]]
            }
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set iterm [$inst findITerm A]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            set iterm [$inst findITerm CLK]
        } else {
            return [list inst $inst]
        }
    }
    error "scan_stitch: no source found within 64 cells"
}

set scan_masters [dict values $scan_twins]
set flops [dict create clk {} hclk {}]
set first_stages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    lassign [source_of [$inst findITerm CLK]] kind clock
    if {$kind ne "port" || ![dict exists $flops $clock]} {
        error "scan_stitch: [$inst getName] is clocked by neither clk nor hclk"
    }
    dict lappend flops $clock $inst

    # A first stage samples an asynchronous input or a flip-flop of the
    # other clock.
    lassign [source_of [$inst findITerm D]] kind origin
    if {$kind eq "port" && $origin in $async_inputs} {
        lappend first_stages $inst
    } elseif {$kind eq "inst" && [[$origin getMaster] getName] in $scan_masters} {
        lassign [source_of [$origin findITerm CLK]] origin_kind origin_clock
        if {$origin_clock ne $clock} {
            lappend first_stages $inst
        }
    }
}
puts "scan_stitch: [llength [dict get $flops clk]] on clk, [llength [dict get $flops hclk]] on hclk, [llength $first_stages] synchronizer first stages"

# ============================================================================
# Chain order
# ============================================================================

# Each chain takes a band of rows, runs east along its upper half and back
# west along its lower half, so that it starts and ends near the west edge.
proc placed {insts} {
    lmap inst $insts { list $inst {*}[$inst getLocation] }
}

proc band_order {insts} {
    set by_y  [lsort -integer -index 2 [placed $insts]]
    set half  [expr {[llength $by_y] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
    set upper [lsort -integer -increasing -index 1 [lrange $by_y $half end]]
    lmap entry [concat $upper $lower] { lindex $entry 0 }
}

proc split_bands {insts count} {
    set by_y  [lsort -integer -index 2 [placed $insts]]
    set total [llength $by_y]
    set bands {}
    for {set band 0} {$band < $count} {incr band} {
        set from [expr {$band * $total / $count}]
        set to   [expr {($band + 1) * $total / $count - 1}]
        lappend bands [lmap entry [lrange $by_y $from $to] { lindex $entry 0 }]
    }
    return $bands
}

# Chains 0 to 6 on clk from south to north, chain 7 on hclk.
set chains {}
foreach band [split_bands [dict get $flops clk] $clk_chains] {
    lappend chains [band_order $band]
}
foreach band [split_bands [dict get $flops hclk] $hclk_chains] {
    lappend chains [band_order $band]
}

# A chain must not end on a synchronizer's first stage, which may still be
# settling after capture when it drives scan_out. The last ordinary
# flip-flop of the chain takes the end instead.
set ordered {}
foreach chain $chains {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0 && [lindex $chain $index] in $first_stages} {incr index -1} {}
    if {$index < 0} {
        error "scan_stitch: a chain holds first stages only"
    }
    if {$index != $last} {
        set moved [lindex $chain $index]
        set chain [lreplace $chain $index $index]
        lappend chain $moved
    }
    lappend ordered $chain
}

# ============================================================================
# Stitching
# ============================================================================

set master_buffer [[ord::get_db] findMaster sg13g2_buf_1]
set chain_file [open $build_dir/scan_chains.txt w]
set number 0
foreach chain $ordered {
    set scan_in  [$block findBTerm "scan_in\[$number\]"]
    set scan_out [$block findBTerm "scan_out\[$number\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_net_$number"]
        $scan_in connect $net
    }
    foreach inst $chain {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $net
        set net [[$inst findITerm Q] getNet]
    }

    # The RTL ties scan_out low. Its driver leaves the port, and a buffer
    # beside the last flip-flop drives it instead.
    set out_net [$scan_out getNet]
    foreach pin [$out_net getITerms] {
        $pin disconnect
    }
    set buffer [odb::dbInst_create $block $master_buffer "scan_out_buffer_$number"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
    $buffer setLocation {*}[[lindex $chain end] getLocation]
    $buffer setPlacementStatus PLACED

    puts $chain_file "chain $number length [llength $chain]"
    foreach inst $chain {
        puts $chain_file "  [$inst getName]"
    }
    puts "scan_stitch: chain $number holds [llength $chain] flip-flops"
    incr number
}
close $chain_file

# The synthesized scan_out buffers and their tie now drive nothing.
source flow/idle_cells.tcl
puts "scan_stitch: [remove_idle_cells $block] cells that drive nothing removed"

# ============================================================================
# Scan enable tree
# ============================================================================

# Shift mode times scan_en as an input, so repair gives it a buffer tree,
# which functional mode would leave out under its case analysis. Every
# switching port, the stitched scan inputs too, gets a buffer of its own.
global_connect
set SIGNOFF_MODE shift
read_sdc flow/constraints/acq_bank.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
estimate_parasitics -placement
buffer_ports
repair_design

# The tree that repair builds for fan-out alone is too deep for the 7.35 ns
# crossing bound on scan_en. Timing repair in shift mode would also resize
# functional logic against the 40 ns period, so everything outside the tree
# is held untouched while it runs.
source flow/scan_enable_tree.tcl
set tree [scan_enable_tree $block]

set others {}
foreach inst [$block getInsts] {
    if {[$inst getName] ni $tree} {
        lappend others [$inst getName]
    }
}
set_dont_touch [get_cells $others]
repair_timing -setup
unset_dont_touch [get_cells $others]
puts "scan_stitch: scan_en tree of [llength $tree] cells"

write_db  $build_dir/scan_stitch.odb
write_def $build_dir/scan_stitch.def
