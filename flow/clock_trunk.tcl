# ============================================================================
# clock_trunk.tcl
# Clock trunk along the spine above the balanced subtrees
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

proc output_of {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc add_buffer {master name x y input} {
    set cell [add_cell $master $name $x $y]
    set net  [add_clock_net ${name}_net]
    [$cell findITerm A] connect $input
    [output_of $cell] connect $net
    return $cell
}

proc is_buffer {master} {
    regexp {^sg13g2_(buf|inv)_} $master
}

proc is_inverter {master} {
    string match sg13g2_inv_* $master
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc centroid {pins} {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [pin_center $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}

# Clock pins and clock buffers below a gate's output, through buffers,
# inverters and further gates
proc subtree {net} {
    set registers {}
    set memories  {}
    set buffers   0
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach pin [$net getITerms] {
                if {![$pin isInputSignal]} {
                    continue
                }
                set inst   [$pin getInst]
                set master [[$inst getMaster] getName]
                if {[is_buffer $master]} {
                    incr buffers
                    lappend next [[output_of $inst] getNet]
                } elseif {[string match *lgcp* $master] && [[$pin getMTerm] getName] eq "CLK"} {
                    set gated [[$inst findITerm GCLK] getNet]
                    if {$gated ne "NULL"} {
                        lappend next $gated
                    }
                } elseif {$master eq $::sram} {
                    lappend memories $pin
                } elseif {[[$inst getMaster] isSequential]} {
                    lappend registers $pin
                }
            }
        }
        set nets $next
    }
    list $registers $memories $buffers
}

proc buffers_below {sinks} {
    set count 0
    foreach pin $sinks {
        set inst [$pin getInst]
        if {[string match *lgcp* [[$inst getMaster] getName]]} {
            incr count [lindex [subtree [[$inst findITerm GCLK] getNet]] 2]
        }
    }
    return $count
}

# ============================================================================
# Balanced tree
# ============================================================================

# The router's tree is built first on both clocks, so that every branch
# behind a clock gate is balanced as usual. Only the top of the clk tree,
# from the port to the first gates, registers and SRAMs, is replaced.
clock_tree_synthesis -sink_clustering_size $clock_fanout -max_skew $clock_skew
set_propagated_clock [all_clocks]

set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]

set top_cells {}
set sinks     {}
set nets [list $clock_net]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            if {[is_buffer [[$inst getMaster] getName]]} {
                lappend top_cells $inst
                lappend next [[output_of $inst] getNet]
            } else {
                lappend sinks $pin
            }
        }
    }
    set nets $next
}
set buffers_before [buffers_below $sinks]

# End points and subtree depth of each sink, measured on the balanced tree
proc arrival {name} {
    get_property [get_pins $name] arrival_max_rise
}

proc mean_arrival {names} {
    set total 0.0
    foreach name $names {
        set total [expr {$total + [arrival $name]}]
    }
    expr {$total / [llength $names]}
}

estimate_parasitics -placement
foreach pin $sinks {
    set inst [$pin getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
        set ends($pin)  [lmap end [lindex [subtree [[$inst findITerm GCLK] getNet]] 0] { $end getName }]
        set depth($pin) [expr {[mean_arrival $ends($pin)] - [arrival [$pin getName]]}]
    } else {
        set ends($pin)  [list [$pin getName]]
        set depth($pin) 0.0
    }
}

foreach pin $sinks {
    $pin disconnect
}
foreach inst $top_cells {
    set net [[output_of $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "clock_trunk: [llength $top_cells] cells of the tree top removed, [llength $sinks] sinks below them,\
      $buffers_before clock buffers below the sinks"

# ============================================================================
# SRAM clock gates
# ============================================================================

# The SRAM clock must stop with its slice, so each slice SRAM leaves its
# slice's tree for a copy of the slice root gate, with the same enable and
# test enable, placed at the clock pin on the side that the pins face.
set spine_y  [expr {([$core yMin] + [$core yMax]) / 2.0}]
set cloned   {}
set removed  0
foreach pin $sinks {
    set gate [$pin getInst]
    if {![regexp $slice_gate_pattern [$gate getName]]} {
        continue
    }
    foreach memory [lindex [subtree [[$gate findITerm GCLK] getNet]] 1] {
        set leaf_net [$memory getNet]
        $memory disconnect

        # A leaf left with no load goes, and so do its parents.
        while {[llength [$leaf_net getITerms]] == 1 && [set driver [driver_of $leaf_net]] ne ""
               && [is_buffer [[[$driver getInst] getMaster] getName]]} {
            set parent [[[$driver getInst] findITerm A] getNet]
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $leaf_net
            set leaf_net $parent
            incr removed
        }

        lassign [pin_center $memory] pin_x pin_y
        set body [[$memory getInst] getBBox]
        set toward [expr {2 * $pin_y > [$body yMin] + [$body yMax] ? 1 : -1}]
        set clone [add_cell [[$gate getMaster] getName] [$gate getName]_sram \
            $pin_x [expr {$pin_y + $toward * ($sram_halo + 4.0) * $dbu}]]
        set clone_net [add_clock_net [$gate getName]_sram_clk]
        foreach input {GATE SCE} {
            [$clone findITerm $input] connect [[$gate findITerm $input] getNet]
        }
        [$clone findITerm GCLK] connect $clone_net
        $memory connect $clone_net
        set pin [$clone findITerm CLK]
        set ends($pin)  [list [$memory getName]]
        set depth($pin) 0.0
        lappend cloned $pin
    }
}
set sinks [concat $sinks $cloned]
puts "clock_trunk: [llength $cloned] SRAM clock gates, $removed buffers removed with the SRAM leaves"

# ============================================================================
# Sink groups
# ============================================================================

# Every slice root gate and every SRAM clock has a tap of its own. The spine
# units' gates and registers are grouped along the spine, a new group
# starting wherever the next sink lies more than the tap reach from the first.
set groups {}
set spine  {}
foreach pin $sinks {
    set name [[$pin getInst] getName]
    set master [[[$pin getInst] getMaster] getName]
    if {[regexp $slice_gate_pattern $name] || $pin in $cloned || $master eq $sram} {
        lappend groups [list $pin]
    } else {
        lappend spine [list [lindex [pin_center $pin] 0] $pin]
    }
}
set group {}
foreach entry [lsort -real -index 0 $spine] {
    lassign $entry x pin
    if {[llength $group] && $x - $group_x > $tap_reach * $dbu} {
        lappend groups $group
        set group {}
    }
    if {![llength $group]} {
        set group_x $x
    }
    lappend group $pin
}
lappend groups $group

# ============================================================================
# Trunk
# ============================================================================

# The trunk runs from the port to the middle band of the core and along it
# to the easternmost tap, with one cell every trunk spacing. Inverters make
# the faster trunk, so every other node carries the inverted clock.
set east_x 0.0
foreach group $groups {
    set east_x [expr {max($east_x, [lindex [centroid $group] 0])}]
}
set spacing  [expr {$trunk_spacing * $dbu}]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_y   [expr {([$port_box yMin] + [$port_box yMax]) / 2.0}]
set start_x  [expr {[$core xMin] + 2 * $dbu}]

# Trunk cells every spacing along a path, the first one a spacing after the
# last cell before it, chained from a net of the given polarity
proc lay_trunk {path net inverted travelled} {
    global nodes loads trunk_cell spacing segments
    set next_stop [expr {ceil($travelled / $spacing) * $spacing}]
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        lappend segments [list $x0 $y0 $x1 $y1]
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        while {$next_stop <= $travelled + $length} {
            set share [expr {$length > 0 ? ($next_stop - $travelled) / $length : 0.0}]
            set x [expr {$x0 + $share * ($x1 - $x0)}]
            set y [expr {$y0 + $share * ($y1 - $y0)}]
            set cell [add_buffer $trunk_cell clock_trunk_[llength $nodes] $x $y $net]
            set loads($net) [expr {[info exists loads($net)] ? $loads($net) + 1 : 1}]
            set net  [[output_of $cell] getNet]
            set inverted [expr {$inverted ^ [is_inverter $trunk_cell]}]
            lappend nodes [list $net $x $y $inverted]
            set loads($net) 0
            set next_stop [expr {$next_stop + $spacing}]
        }
        set travelled [expr {$travelled + $length}]
    }
    list $net $inverted $travelled
}

# SRAMs whose halo reaches the middle band leave no row there, so the trunk
# forks at their west end into a run along each long side, where its cells
# and the taps on it can stand.
set blocked {}
if {$trunk_forks} {
    set reach [expr {$sram_halo * $dbu + [[[lindex [$block getRows] 0] getBBox] dy]}]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] getName] eq $sram
            && [$box yMin] - $reach < $spine_y && [$box yMax] + $reach > $spine_y} {
            lappend blocked $box
        }
    }
}
set segments {}
set nodes    {}
if {[llength $blocked]} {
    set west_x  [tcl::mathfunc::min {*}[lmap box $blocked { $box xMin }]]
    set south_y [tcl::mathfunc::min {*}[lmap box $blocked { $box yMin }]]
    set north_y [tcl::mathfunc::max {*}[lmap box $blocked { $box yMax }]]
    set fork_x  [expr {$west_x - $reach}]
    lassign [lay_trunk [list [list $start_x $port_y] [list $start_x $spine_y] [list $fork_x $spine_y]] \
        $clock_net 0 0.0] fork_net fork_inverted fork_travelled
    foreach side_y [list [expr {$south_y - $reach}] [expr {$north_y + $reach}]] {
        lay_trunk [list [list $fork_x $spine_y] [list $fork_x $side_y] [list $east_x $side_y]] \
            $fork_net $fork_inverted $fork_travelled
    }
    puts [format "clock_trunk: forked at x %.2f um round SRAMs from y %.2f to %.2f um" \
        [expr {double($fork_x) / $dbu}] [expr {double($south_y) / $dbu}] [expr {double($north_y) / $dbu}]]
} else {
    lay_trunk [list [list $start_x $port_y] [list $start_x $spine_y] [list $east_x $spine_y]] $clock_net 0 0.0
}

# The nearest point of the trunk to a place
proc on_trunk {x y} {
    global segments
    set best ""
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        set point_x [expr {min(max($x, min($x0, $x1)), max($x0, $x1))}]
        set point_y [expr {min(max($y, min($y0, $y1)), max($y0, $y1))}]
        set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $point_x $point_y]
            set best_distance $distance
        }
    }
    return $best
}

# ============================================================================
# Taps and leaves
# ============================================================================

# Each tap sits at its group's centroid or on the trunk (tap_site) and hangs
# on the nearest trunk node with room left under the fanout limit. A group of
# more than the limit is split into leaves by subtree depth, so that sinks
# needing about the same delay share a leaf and its padding.
proc nearest_node {x y} {
    global nodes loads clock_fanout
    set best ""
    foreach node $nodes {
        lassign $node net node_x node_y
        set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
        if {$loads($net) < $clock_fanout && ($best eq "" || $distance < $best_distance)} {
            set best $node
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock_trunk: every trunk node is at the fanout limit"
    }
    incr loads([lindex $best 0])
    return $best
}

set taps {}
set tap_index 0
foreach group $groups {
    lassign [centroid $group] x y
    if {$tap_site eq "trunk"} {
        lassign [on_trunk $x $y] tap_x tap_y
    } else {
        lassign [list $x $y] tap_x tap_y
    }
    lassign [nearest_node $tap_x $tap_y] node - - inverted
    set master [expr {$inverted ? $tap_inverter : $tap_buffer}]
    set tap [add_buffer $master clock_tap_$tap_index $tap_x $tap_y $node]
    set tap_net [[output_of $tap] getNet]
    set children {}
    if {[llength $group] <= $clock_fanout} {
        foreach pin $group {
            $pin connect $tap_net
            lappend children [list $pin]
        }
    } else {
        set ordered [lsort -command {apply {{a b} {
            expr {$::depth($a) < $::depth($b) ? -1 : $::depth($a) > $::depth($b)}}}} $group]
        set leaf_count [expr {int(ceil([llength $group] / double($clock_fanout)))}]
        set size [expr {int(ceil([llength $group] / double($leaf_count)))}]
        for {set first 0} {$first < [llength $ordered]} {incr first $size} {
            set members [lrange $ordered $first [expr {$first + $size - 1}]]
            lassign [centroid $members] leaf_x leaf_y
            set leaf [add_buffer $tap_buffer clock_leaf_${tap_index}_[llength $children] \
                $leaf_x $leaf_y $tap_net]
            foreach pin $members {
                $pin connect [[output_of $leaf] getNet]
            }
            lappend children [concat [list [$leaf findITerm A]] $members]
        }
    }
    lappend taps [list [$tap findITerm A] $group $children]
    incr tap_index
}
puts "clock_trunk: [llength $nodes] trunk cells, [llength $taps] taps"

global_connect
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Delay padding
# ============================================================================

# The aim is the latest register mean of any sink before padding. It stays
# fixed, since an aim taken again every round ratchets up with each pad that
# overshoots (tried: 3.92 ns after 30 rounds and 847 pads). SRAM sinks are aimed at the lead ahead of it. Arrivals are taken late, and
# the clock report takes them midway between the 0.95 and 1.05 derates, so
# the lead is scaled by 1.05 here.
proc sink_mean {pin} {
    mean_arrival $::ends($pin)
}

proc set_aims {} {
    global sinks cloned sram aim latest aim_of sram_lead
    foreach pin $sinks {
        set master [[[$pin getInst] getMaster] getName]
        if {$pin ni $cloned && $master ne $sram && [sink_mean $pin] > $aim} {
            set aim [sink_mean $pin]
            set latest [$pin getName]
        }
    }
    foreach pin $sinks {
        set master [[[$pin getInst] getMaster] getName]
        set aim_of($pin) [expr {$pin in $cloned || $master eq $sram ? $aim - 1.05 * $sram_lead : $aim}]
    }
}

# A pad goes at the input of the highest tap, leaf or sink whose sinks all
# need more delay, one a round, taking the largest pad cell that fits.
proc pad {input need} {
    global pad_cells pad_count
    set master [lindex $pad_cells end-1]
    foreach {cell delay} $pad_cells {
        if {$delay <= $need} {
            set master $cell
            break
        }
    }
    set net [$input getNet]
    $input disconnect
    lassign [[$input getInst] getLocation] x y
    set cell [add_buffer $master clock_pad_$pad_count $x $y $net]
    $input connect [[output_of $cell] getNet]
    incr pad_count
}

proc least_need {pins} {
    set least 1e9
    foreach pin $pins {
        set least [expr {min($least, $::aim_of($pin) - [sink_mean $pin])}]
    }
    return $least
}

set aim 0.0
set pad_count 0
set_aims
puts [format "clock_trunk: aim %.3f ns late at the registers, set by %s" $aim $latest]
for {set round 0} {$round < $tap_rounds} {incr round} {
    set padded 0
    foreach tap $taps {
        lassign $tap input group children
        if {[set need [least_need $group]] > $tap_tolerance} {
            pad $input $need
            incr padded
            continue
        }
        foreach child $children {
            set members [lassign $child input]
            if {[llength $members] == 0} {
                set members [list $input]
            }
            if {[set need [least_need $members]] > $tap_tolerance} {
                pad $input $need
                incr padded
                continue
            }
            foreach pin $members {
                if {$pin ne $input && [set need [least_need [list $pin]]] > $tap_tolerance} {
                    pad $pin $need
                    incr padded
                }
            }
        }
    }
    if {$padded == 0} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}

global_connect
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Result
# ============================================================================

set buffers_after [buffers_below $sinks]
puts "clock_trunk: $pad_count pad cells in $round rounds"
foreach pin $sinks {
    puts [format "clock_trunk: %-62s %4d end points, depth %.3f, %+.3f ns from its aim" [$pin getName] \
        [llength $ends($pin)] $depth($pin) \
        [expr {[sink_mean $pin] - $aim_of($pin)}]]
}
puts "clock_trunk: $buffers_after clock buffers below the sinks"

# The trees below the sinks are kept as built, less the SRAM leaves.
if {$buffers_after != $buffers_before - $removed} {
    error "clock_trunk: $buffers_after clock buffers below the sinks, expected [expr {$buffers_before - $removed}]"
}
