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

source flow/clock_source.tcl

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
    if {[is_first_stage $inst $clock]} {
        lappend first_stages $inst
    }
}
puts "scan_stitch: [llength [dict get $flops clk]] on clk, [llength [dict get $flops hclk]] on hclk, [llength $first_stages] synchronizer first stages"

# ============================================================================
# Chain order
# ============================================================================

proc placed {insts} {
    lmap inst $insts { list $inst {*}[$inst getLocation] }
}

proc centroid {entries} {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $entries {
        set sum_x [expr {$sum_x + [lindex $entry 1]}]
        set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    list [expr {$sum_x / [llength $entries]}] [expr {$sum_y / [llength $entries]}]
}

# Halves along the longer side until each piece fits the reach
proc pieces {entries reach} {
    set by_x [lsort -integer -index 1 $entries]
    set by_y [lsort -integer -index 2 $entries]
    set width  [expr {[lindex $by_x end 1] - [lindex $by_x 0 1]}]
    set height [expr {[lindex $by_y end 2] - [lindex $by_y 0 2]}]
    if {$width + $height <= $reach || [llength $entries] < 2} {
        return [list $entries]
    }
    set sorted [expr {$width >= $height ? $by_x : $by_y}]
    set half   [expr {[llength $sorted] / 2}]
    concat [pieces [lrange $sorted 0 [expr {$half - 1}]] $reach] [pieces [lrange $sorted $half end] $reach]
}

# The tree builder gives each clock gate's flip-flops a subtree of their own,
# and the skew between two subtrees costs hold buffers on every scan path
# that joins them. So each gate's flip-flops (or the root clock's) stay
# together on the chain, cut into pieces no wider than scan_piece_reach, so
# that a gate spread across the die does not drag its chain along.
proc gate_pieces {insts reach} {
    set groups {}
    foreach entry [placed $insts] {
        lassign [source_of [[lindex $entry 0] findITerm CLK] stop] kind gate
        if {$kind eq "inst"} {
            set gate [$gate getName]
        }
        dict lappend groups $gate $entry
    }
    set result {}
    foreach gate [lsort [dict keys $groups]] {
        lappend result {*}[pieces [dict get $groups $gate] $reach]
    }
    return $result
}

proc by_centroid {pieces axis} {
    set keyed [lmap piece $pieces { list [lindex [centroid $piece] $axis] $piece }]
    lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }
}

# Pieces go to bands by their centre, south to north, and only the piece on a
# band's boundary is split, so that the chains stay equal in length.
proc split_bands {pieces count} {
    set total 0
    foreach piece $pieces {
        incr total [llength $piece]
    }
    set bands {}
    set band  {}
    set taken 0
    set limit [expr {$total / $count}]
    foreach piece [by_centroid $pieces 1] {
        set piece [lsort -integer -index 2 $piece]
        while {[llength $piece] > 0} {
            set room [expr {min([llength $piece], $limit - $taken)}]
            lappend band [lrange $piece 0 [expr {$room - 1}]]
            set piece [lrange $piece $room end]
            incr taken $room
            if {$taken == $limit && [llength $bands] < $count - 1} {
                lappend bands $band
                set band  {}
                set limit [expr {([llength $bands] + 1) * $total / $count}]
            }
        }
    }
    lappend bands $band
    return $bands
}

# Each chain takes a band of rows, runs east along its upper half and back
# west along its lower half, so that it starts and ends near the west edge.
proc band_order {pieces} {
    set total 0
    foreach piece $pieces {
        incr total [llength $piece]
    }
    set lower {}
    set upper {}
    set count 0
    foreach piece [by_centroid $pieces 1] {
        if {$count + [llength $piece] / 2.0 < $total / 2.0} {
            lappend lower $piece
        } else {
            lappend upper $piece
        }
        incr count [llength $piece]
    }
    set order {}
    foreach piece [by_centroid $upper 0] {
        foreach entry [lsort -integer -increasing -index 1 $piece] {
            lappend order [lindex $entry 0]
        }
    }
    foreach piece [lreverse [by_centroid $lower 0]] {
        foreach entry [lsort -integer -decreasing -index 1 $piece] {
            lappend order [lindex $entry 0]
        }
    }
    return $order
}

# Chains 0 to 6 on clk from south to north, chain 7 on hclk.
set reach [expr {round($scan_piece_reach * [$block getDbUnitsPerMicron])}]
set chains {}
foreach band [split_bands [gate_pieces [dict get $flops clk] $reach] $clk_chains] {
    lappend chains [band_order $band]
}
foreach band [split_bands [gate_pieces [dict get $flops hclk] $reach] $hclk_chains] {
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

# The tree that repair builds for fan-out alone is too deep for the crossing
# bound on scan_en. Timing repair in shift mode would also resize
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
