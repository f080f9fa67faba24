# ============================================================================
# eco_wires.tcl
# Netlist queries, wire trimming and routing for ECOs
# ============================================================================

# ============================================================================
# Netlist queries
# ============================================================================

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Walks back through buffers and inverters; gives the first net that another
# cell drives, and the number of inversions on the way.
proc source_of {net} {
    set inversions 0
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set master [[$driver getInst] getMaster]
        set name   [$master getName]
        if {![regexp {^sg13g2_(buf|inv)_\d+$} $name -> kind]} {
            break
        }
        if {$kind eq "inv"} {
            incr inversions
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [list $net $inversions]
}

proc pin_of {block inst_name pin} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name in the release's layout"
    }
    return [$inst findITerm $pin]
}

proc describe {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ============================================================================
# Wire trimming
# ============================================================================

# A net that loses a load keeps its wires up to its other pins, and only the
# branch that served the lost pin goes, so that no layer is changed beyond
# that branch. The wire is read path by path, each path is one segment, via
# or patch, and the paths are written back in their order without the
# branch. A route with junctions or rules is refused.
proc wire_paths {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set path {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_PATH} {
            if {$path ne ""} {
                lappend paths $path
            }
            set path [list [list path [$decoder getLayer] [$decoder getWireType]]]
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            lappend path [list point {*}[$decoder getPoint]]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lappend path [list point {*}[$decoder getPoint]]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            lappend path [list via [$decoder getTechVia]]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            lappend path [list rect {*}[$decoder getRect]]
        } else {
            error "eco: wire op $op of [[$wire getNet] getName] is not handled"
        }
    }
    if {$path ne ""} {
        lappend paths $path
    }
    return $paths
}

# Boxes of a path on each layer, as {layer x1 y1 x2 y2}
proc path_boxes {path} {
    lassign [lindex $path 0] - layer
    set half [expr {[$layer getWidth] / 2}]
    set points {}
    set boxes {}
    foreach item [lrange $path 1 end] {
        switch [lindex $item 0] {
            point {
                lassign $item - x y
                lappend points [list $x $y]
            }
            via {
                set via [lindex $item 1]
                lassign [lindex $points end] x y
                lappend boxes [list [$via getBottomLayer] [expr {$x - $half}] [expr {$y - $half}] \
                                   [expr {$x + $half}] [expr {$y + $half}]]
                set top [$via getTopLayer]
                set top_half [expr {[$top getWidth] / 2}]
                lappend boxes [list $top [expr {$x - $top_half}] [expr {$y - $top_half}] \
                                   [expr {$x + $top_half}] [expr {$y + $top_half}]]
            }
            rect {
                lassign $item - dx1 dy1 dx2 dy2
                lassign [lindex $points end] x y
                lappend boxes [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
            }
        }
    }
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from x1 y1
        lassign $to x2 y2
        lappend boxes [list $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                           [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
    }
    return $boxes
}

proc boxes_touch {first second} {
    foreach a $first {
        lassign $a layer_a ax1 ay1 ax2 ay2
        foreach b $second {
            lassign $b layer_b bx1 by1 bx2 by2
            if {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
                return 1
            }
        }
    }
    return 0
}

proc pin_boxes {iterm} {
    set boxes {}
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lappend boxes [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    return $boxes
}

# True when the kept paths join every pin of the net into one piece
proc pins_joined {count kept touching pin_count pin_touch} {
    set reached {}
    set queue {}
    for {set index 0} {$index < $count} {incr index} {
        if {[lindex $kept $index] && [lsearch -exact [lindex $pin_touch $index] 0] >= 0} {
            lappend queue $index
            dict set reached $index 1
        }
    }
    set pins_reached [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue index]
        foreach pin [lindex $pin_touch $index] {
            dict set pins_reached $pin 1
        }
        foreach other [lindex $touching $index] {
            if {[lindex $kept $other] && ![dict exists $reached $other]} {
                dict set reached $other 1
                lappend queue $other
            }
        }
    }
    return [expr {[dict size $pins_reached] == $pin_count}]
}

# The branch to a lost pin is removed path by path from that pin back
# towards the rest of the net, as long as the net's own pins stay joined.
proc trim_wire {net lost_boxes} {
    set wire  [$net getWire]
    set paths [wire_paths $wire]
    set count [llength $paths]
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [pin_boxes $iterm]
    }
    set boxes {}
    set pin_touch {}
    set queue {}
    for {set index 0} {$index < $count} {incr index} {
        set path_boxes [path_boxes [lindex $paths $index]]
        lappend boxes $path_boxes
        set touched {}
        for {set pin 0} {$pin < [llength $pins]} {incr pin} {
            if {[boxes_touch $path_boxes [lindex $pins $pin]]} {
                lappend touched $pin
            }
        }
        lappend pin_touch $touched
        if {[boxes_touch $path_boxes $lost_boxes]} {
            lappend queue $index
        }
    }
    set touching {}
    for {set index 0} {$index < $count} {incr index} {
        set neighbours {}
        for {set other 0} {$other < $count} {incr other} {
            if {$other != $index && [boxes_touch [lindex $boxes $index] [lindex $boxes $other]]} {
                lappend neighbours $other
            }
        }
        lappend touching $neighbours
    }
    if {![pins_joined $count [lrepeat $count 1] $touching [llength $pins] $pin_touch]} {
        error "eco: the pins of [$net getName] are not joined before trimming"
    }

    set kept [lrepeat $count 1]
    set seen [dict create]
    foreach index $queue {
        dict set seen $index 1
    }
    while {[llength $queue]} {
        set queue [lassign $queue index]
        if {[llength [lindex $pin_touch $index]]} {
            continue
        }
        lset kept $index 0
        if {![pins_joined $count $kept $touching [llength $pins] $pin_touch]} {
            lset kept $index 1
            continue
        }
        foreach other [lindex $touching $index] {
            if {![dict exists $seen $other]} {
                dict set seen $other 1
                lappend queue $other
            }
        }
    }

    # A patch stays wherever it still sits on a kept path
    for {set index 0} {$index < $count} {incr index} {
        if {[lindex $kept $index] || [lsearch -index 0 [lindex $paths $index] rect] < 0} {
            continue
        }
        foreach other [lindex $touching $index] {
            if {[lindex $kept $other] && [lsearch -index 0 [lindex $paths $other] rect] < 0} {
                lset kept $index 1
            }
        }
    }

    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set layers {}
    for {set index 0} {$index < $count} {incr index} {
        set path [lindex $paths $index]
        if {![lindex $kept $index]} {
            set via [lsearch -index 0 -inline $path via]
            if {$via ne ""} {
                lappend layers [lindex [split [[lindex $via 1] getName] _] 0]
            } else {
                lappend layers [[lindex [lindex $path 0] 1] getName]
            }
            continue
        }
        lassign [lindex $path 0] - layer type
        $encoder newPath $layer $type
        foreach item [lrange $path 1 end] {
            switch [lindex $item 0] {
                point {
                    $encoder addPoint {*}[lrange $item 1 end]
                }
                via {
                    $encoder addTechVia [lindex $item 1]
                }
                rect {
                    $encoder addRect {*}[lrange $item 1 end]
                }
            }
        }
    }
    $encoder end
    set dropped [expr {$count - [llength [lsearch -all $kept 1]]}]
    puts "eco: trim [$net getName], $dropped of $count paths removed on [lsort -unique $layers]"
}

# ============================================================================
# Routing
# ============================================================================

# The nets that gain a pin are routed again in one incremental session on
# the given layers, and the layout is written to the build folder.
proc route_again {nets layers build_dir} {
    global_route -start_incremental
    foreach net $nets {
        puts "eco: reroute [$net getName] on $layers"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set_net_routing -layers $layers [get_nets [lmap net $nets {$net getName}]]
    global_route -end_incremental

    file mkdir $build_dir/reports
    detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
    check_antennas -report_file $build_dir/reports/antenna_eco.rpt
    check_wiring

    write_db  $build_dir/final.odb
    write_def $build_dir/final.def
}
