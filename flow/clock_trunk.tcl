# ============================================================================
# clock_trunk.tcl
# Clock trunk along the spine with column taps
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc add_cell {master name x y} {
    global db block
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc add_clock_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

# A chain of buffers at the given points, each driving the next
proc add_chain {net points prefix} {
    global trunk_buffer
    set index 0
    foreach point $points {
        lassign $point x y
        set cell [add_cell $trunk_buffer ${prefix}_$index $x $y]
        set next [add_clock_net ${prefix}_net_$index]
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $next
        set net $next
        incr index
    }
    return $net
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc driver_pin {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return ""
}

# The SRAM clock pin below a net, through buffers and inverters
proc sram_below {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach pin [$net getITerms] {
                set master [[[$pin getInst] getMaster] getName]
                if {$master eq $::sram} {
                    return $pin
                }
                if {[$pin isInputSignal] && [regexp {^sg13g2_(buf|inv)_} $master]} {
                    lappend next [[driver_pin_of [$pin getInst]] getNet]
                }
            }
        }
        set nets $next
    }
    return ""
}

proc driver_pin_of {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
}

# ============================================================================
# Balanced tree
# ============================================================================

# Each slice root gate goes to the middle of the registers and gates that it
# clocks, since the trunk brings the clock to it from the column.
foreach pin [[[$block findBTerm clk] getNet] getITerms] {
    set gate [$pin getInst]
    if {![regexp $slice_gate_pattern [$gate getName]]} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne $sram} {
            lassign [pin_center $load] load_x load_y
            set sum_x [expr {$sum_x + $load_x}]
            set sum_y [expr {$sum_y + $load_y}]
            incr count
        }
    }
    $gate setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}
detailed_placement

# The router's tree is built first on both clocks, so that every branch behind
# a clock gate is balanced as usual. The top of the clk tree, from the port to
# the first gates, registers and SRAMs, is then replaced by the trunk.
clock_tree_synthesis -sink_clustering_size $clock_fanout -max_skew $clock_skew

set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]

set top_cells {}
set top_sinks {}
set nets [list $clock_net]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                lappend top_cells $inst
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal]} {
                        lappend next [$term getNet]
                    }
                }
            } else {
                lappend top_sinks $pin
            }
        }
    }
    set nets $next
}
foreach pin $top_sinks {
    $pin disconnect
}
set top_nets {}
foreach inst $top_cells {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            lappend top_nets [$term getNet]
        }
    }
    odb::dbInst_destroy $inst
}
foreach net $top_nets {
    odb::dbNet_destroy $net
}
foreach pin $top_sinks {
    $pin connect $clock_net
}
puts "clock_trunk: [llength $top_cells] cells of the tree top replaced, [llength $top_sinks] sinks below them"

# ============================================================================
# Sinks of the port
# ============================================================================

# Slice root gates and the SRAM that each one clocks, by column
set columns {}
set spine_sinks {}
set ungated_srams {}
foreach pin [$clock_net getITerms] {
    set inst [$pin getInst]
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $sram} {
        lappend ungated_srams $pin
        continue
    }
    if {![regexp $slice_gate_pattern $name]} {
        lappend spine_sinks $pin
        continue
    }
    set memory [sram_below [[$inst findITerm GCLK] getNet]]
    lassign [pin_center $memory] x
    dict lappend columns [expr {round($x)}] [list $inst $memory]
}
set column_x [lsort -integer [dict keys $columns]]

# ============================================================================
# Trunk
# ============================================================================

# The trunk runs from the port to the middle of the spine, halfway between
# the outer columns, and splits there. Every branch gets the same number of
# buffers, so that the centre column is timed like the outer ones.
set spine_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set feed_x  [expr {([lindex $column_x 0] + [lindex $column_x end]) / 2.0}]
set spacing [expr {$trunk_spacing * $dbu}]

set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_y   [expr {([$port_box yMin] + [$port_box yMax]) / 2.0}]
set start_x  [expr {[$core xMin] + 2 * $dbu}]

set path [list [list $start_x $port_y] [list $start_x $spine_y] [list $feed_x $spine_y]]
set points {}
set travelled 0.0
set next_stop 0.0
foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$next_stop <= $travelled + $length} {
        set share [expr {$length > 0 ? ($next_stop - $travelled) / $length : 0.0}]
        lappend points [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
        set next_stop [expr {$next_stop + $spacing}]
    }
    set travelled [expr {$travelled + $length}]
}

foreach pin [$clock_net getITerms] {
    $pin disconnect
}
set feed_net [add_chain $clock_net $points clock_trunk]

set branch_length 0.0
foreach x $column_x {
    set branch_length [expr {max($branch_length, abs($x - $feed_x))}]
}
set branch_buffers [expr {max(1, int(ceil($branch_length / $spacing)))}]

# ============================================================================
# Column taps
# ============================================================================

# Each column has three taps: the slice root gates, the spine units nearest
# the column, and the SRAM clocks. The SRAM tap sits at the column's end of
# the branch. The other two take the branch node nearest their sinks, because
# the slice root gates and most of their registers lie towards the middle.
set tree_nets {}
set nodes [list [list $feed_net $feed_x $spine_y]]
set column_index 0
foreach x $column_x {
    set node $feed_net
    for {set step 1} {$step <= $branch_buffers} {incr step} {
        set node_x [expr {$feed_x + ($x - $feed_x) * $step / $branch_buffers}]
        set node [add_chain $node [list [list $node_x $spine_y]] clock_branch_${column_index}_$step]
        lappend nodes [list $node $node_x $spine_y]
    }
    set column_node($x) $node
    set column_name($x) $column_index
    incr column_index
}

proc add_tap {tap x node node_x} {
    global tap_buffer tap_net column_name spine_y
    set cell [add_cell $tap_buffer clock_tap_${tap}_$column_name($x) $node_x $spine_y]
    set tap_net($tap,$x) [add_clock_net clock_tap_${tap}_net_$column_name($x)]
    [$cell findITerm A] connect $node
    [$cell findITerm X] connect $tap_net($tap,$x)
}

proc nearest_node {x} {
    global nodes
    set best [lindex $nodes 0]
    foreach node $nodes {
        if {abs([lindex $node 1] - $x) < abs([lindex $best 1] - $x)} {
            set best $node
        }
    }
    return $best
}

proc mean_x {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [lindex [pin_center $pin] 0]}]
    }
    expr {$total / max(1, [llength $pins])}
}

proc nearest_column {x} {
    global column_x
    set best [lindex $column_x 0]
    foreach column $column_x {
        if {abs($column - $x) < abs($best - $x)} {
            set best $column
        }
    }
    return $best
}

foreach x $column_x {
    set spine_group($x) {}
    set slice_group($x) {}
    foreach pair [dict get $columns $x] {
        lappend slice_group($x) [[lindex $pair 0] findITerm CLK]
    }
    add_tap sram $x $column_node($x) $x
}
foreach pin $spine_sinks {
    lassign [pin_center $pin] x
    lappend spine_group([nearest_column $x]) $pin
}
foreach x $column_x {
    foreach tap {slice spine} {
        set group [set ${tap}_group($x)]
        if {[llength $group] == 0} {
            continue
        }
        lassign [nearest_node [mean_x $group]] node node_x
        add_tap $tap $x $node $node_x
        foreach pin $group {
            $pin connect $tap_net($tap,$x)
        }
        lappend tree_nets $tap_net($tap,$x)
    }
}

foreach pin $ungated_srams {
    lassign [pin_center $pin] x
    $pin connect $tap_net(sram,[nearest_column $x])
}

# ============================================================================
# Slice root gates and SRAM clock gates
# ============================================================================

# The SRAM clock must stop with its slice, so each SRAM gets a copy of its
# slice's root gate, with the same enable and test enable, fed from the
# column's SRAM tap ahead of the root gate and placed at the clock pin.
set sram_gates {}
foreach x $column_x {
    foreach pair [dict get $columns $x] {
        lassign $pair gate memory
        set leaf_net [$memory getNet]
        $memory disconnect

        # A leaf left with no load goes, and so do its parents.
        while {[llength [$leaf_net getITerms]] == 1 && [set driver [driver_pin $leaf_net]] ne ""
               && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
            set parent [[[$driver getInst] findITerm A] getNet]
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $leaf_net
            set leaf_net $parent
        }

        lassign [pin_center $memory] pin_x pin_y
        set toward [expr {$spine_y > $pin_y ? 1 : -1}]
        set clone [add_cell [[$gate getMaster] getName] [$gate getName]_sram \
            $pin_x [expr {$pin_y + $toward * ($sram_halo + 4.0) * $dbu}]]
        set clone_net [add_clock_net [$gate getName]_sram_clk]
        foreach input {GATE SCE} {
            [$clone findITerm $input] connect [[$gate findITerm $input] getNet]
        }
        [$clone findITerm CLK] connect $tap_net(sram,$x)
        [$clone findITerm GCLK] connect $clone_net
        $memory connect $clone_net
        lappend sram_gates [$clone getName]

    }
}
puts "clock_trunk: $branch_buffers buffers a branch, [llength $column_x] columns, SRAM clock gates: $sram_gates"

global_connect
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Trees below the taps
# ============================================================================

# The tree builder counts the time behind the gates that hang on each tap,
# but it balances every tap on its own. The SRAM taps are left out, so that
# nothing is balanced onto them.
set tree_names [lmap net $tree_nets { $net getName }]
clock_tree_synthesis -clk_nets $tree_names -sink_clustering_size $clock_fanout -max_skew $clock_skew
estimate_parasitics -placement

# ============================================================================
# Tap delays
# ============================================================================

# Registers below each tap, through buffers, inverters and gates
proc tap_registers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach pin [$net getITerms] {
                if {![$pin isInputSignal]} {
                    continue
                }
                set inst [$pin getInst]
                set master [$inst getMaster]
                set name [$master getName]
                if {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]
                    || ([string match *lgcp* $name] && [[$pin getMTerm] getName] eq "CLK")} {
                    foreach term [$inst getITerms] {
                        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                            lappend next [$term getNet]
                        }
                    }
                } elseif {[$master isSequential] && $name ne $::sram} {
                    lappend found [$pin getName]
                }
            }
        }
        set nets $next
    }
    return $found
}

# SRAM clock pins below an SRAM tap, through the SRAM clock gates
proc sram_pins {net} {
    set found {}
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[[$inst getMaster] getName] eq $::sram} {
            lappend found $pin
        } elseif {[$pin isInputSignal]} {
            foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
                if {[[[$load getInst] getMaster] getName] eq $::sram} {
                    lappend found $load
                }
            }
        }
    }
    return $found
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}

# Taps whose registers come early get buffers ahead of the tap, one a round,
# until every tap's mean arrival is within the tolerance of the latest tap's
# at the start. The aim stays fixed, since a moving one would ratchet up.
# The SRAM taps are aimed at the specification's lead ahead of that.
foreach net $tree_nets {
    set registers([$net getName]) [tap_registers $net]
}
set sram_nets {}
foreach x $column_x {
    lappend sram_nets $tap_net(sram,$x)
    set registers([$tap_net(sram,$x) getName]) [lmap pin [sram_pins $tap_net(sram,$x)] { $pin getName }]
}
set pads 0
for {set round 0} {$round < $tap_rounds} {incr round} {
    set means {}
    foreach net [concat $tree_nets $sram_nets] {
        dict set means [$net getName] [mean_arrival $registers([$net getName])]
    }
    if {$round == 0} {
        set latest [tcl::mathfunc::max {*}[lmap net $tree_nets { dict get $means [$net getName] }]]
        puts "clock_trunk: tap means before padding $means"
    }
    set padded 0
    foreach net [concat $tree_nets $sram_nets] {
        set aim [expr {$net in $sram_nets ? $latest - $sram_lead : $latest}]
        if {$aim - [dict get $means [$net getName]] < $tap_tolerance} {
            continue
        }
        set tap [[driver_pin $net] getInst]
        set input [$tap findITerm A]
        set node [$input getNet]
        lassign [$tap getLocation] x y
        set pad [add_cell $tap_buffer clock_tap_pad_$pads $x $y]
        set pad_net [add_clock_net clock_tap_pad_net_$pads]
        $input disconnect
        [$pad findITerm A] connect $node
        [$pad findITerm X] connect $pad_net
        $input connect $pad_net
        incr pads
        incr padded
    }
    if {$padded == 0} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
foreach name [dict keys $means] {
    puts [format "clock_trunk: %-28s %5d clock pins at %.3f ns on average" $name \
        [llength $registers($name)] [dict get $means $name]]
}
puts "clock_trunk: $pads pad buffers at the taps"
