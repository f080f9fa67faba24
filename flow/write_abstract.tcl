# ============================================================================
# write_abstract.tcl
# Abstract LEF and routed netlist of the block
# ============================================================================

source flow/settings.tcl
source flow/read_views.tcl
read_db $build_dir/final.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set view_dir $build_dir/views
file mkdir $view_dir
set lef_file $view_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# Fill cells carry no logic, so the netlist leaves them out.
write_verilog -remove_cells $fill_cells $view_dir/$design.v

# ============================================================================
# Obstructions with holes over the pins
# ============================================================================

# Covers a box minus the holes with rectangles, slab by slab along x, and
# joins neighbouring slabs that are open over the same spans.
proc cut_holes {box holes} {
    lassign $box x0 y0 x1 y1
    set cuts [list $x0 $x1]
    set inside {}
    foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        if {$hx1 <= $x0 || $hx0 >= $x1 || $hy1 <= $y0 || $hy0 >= $y1} {
            continue
        }
        set hole [list [expr {max($hx0, $x0)}] [expr {max($hy0, $y0)}] \
                       [expr {min($hx1, $x1)}] [expr {min($hy1, $y1)}]]
        lappend inside $hole
        lappend cuts [lindex $hole 0] [lindex $hole 2]
    }
    set cuts [lsort -integer -unique $cuts]

    set rects {}
    set running [dict create]
    foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
        set spans {}
        foreach hole $inside {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hx0 <= $left && $hx1 >= $right} {
                lappend spans [list $hy0 $hy1]
            }
        }
        set free {}
        set bottom $y0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$low > $bottom} {
                lappend free [list $bottom $low]
            }
            set bottom [expr {max($bottom, $high)}]
        }
        if {$bottom < $y1} {
            lappend free [list $bottom $y1]
        }

        dict for {span start} $running {
            if {$span ni $free} {
                lappend rects [list $start [lindex $span 0] $left [lindex $span 1]]
                dict unset running $span
            }
        }
        foreach span $free {
            if {![dict exists $running $span]} {
                dict set running $span $left
            }
        }
    }
    dict for {span start} $running {
        lappend rects [list $start [lindex $span 0] $x1 [lindex $span 1]]
    }
    return $rects
}

proc transpose {boxes} {
    lmap box $boxes {
        lassign $box x0 y0 x1 y1
        list $y0 $x0 $y1 $x1
    }
}

proc microns {value} {
    global dbu
    set digits [expr {int(ceil(log10($dbu)))}]
    regsub {\.?0+$} [format %.*f $digits [expr {$value / double($dbu)}]] ""
}

set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# Pin shapes by layer, supply straps included
set pin_shapes [dict create]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend pin_shapes [[$box getTechLayer] getName] \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# ============================================================================
# Antenna values of the signal pins
# ============================================================================

# Gate and diffusion areas are summed over every cell pin on the port's net,
# from the cell LEF. Each value is given on the highest layer that the net is
# routed on inside the block, since the chip's wire only reaches those gates
# once that layer is made.
set antenna [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net  [$bterm getNet]
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        foreach pair [$mterm getDiffArea] {
            set diff [expr {$diff + [lindex $pair 0]}]
        }
        if {[$mterm hasDefaultAntennaModel]} {
            foreach pair [[$mterm getDefaultAntennaModel] getGateArea] {
                set gate [expr {$gate + [lindex $pair 0]}]
            }
        } elseif {[$mterm getIoType] eq "INPUT" && [llength [$mterm getDiffArea]] == 0} {
            error "[$bterm getName]: [[$mterm getMaster] getName]/[$mterm getName] has no antenna values in its LEF"
        }
    }

    set top_level 0
    set top_layer ""
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [$box getTechLayer]
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL"} {
                lappend layers $layer
            }
        }
    }
    foreach layer $layers {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
            set top_level [$layer getRoutingLevel]
            set top_layer [$layer getName]
        }
    }

    set lines {}
    set direction [$bterm getIoType]
    if {$diff > 0 || $direction in {OUTPUT INOUT}} {
        lappend lines diff [format "    ANTENNADIFFAREA %.6f LAYER %s ;" $diff $top_layer]
    }
    if {$gate > 0 || $direction in {INPUT INOUT}} {
        lappend lines gate [format "    ANTENNAGATEAREA %.6f LAYER %s ;" $gate $top_layer]
    }
    dict set antenna [$bterm getName] $lines
}

# ============================================================================
# Rewrite of the abstract
# ============================================================================

# The writer's own antenna lines are replaced by the values above, and its
# obstructions, which cover every pin, by the die minus the pin shapes of each
# layer. A layer the block leaves free keeps no obstruction at all.
set source [open $lef_file]
set original [split [read $source] "\n"]
close $source

set output {}
set pin ""
set in_obstruction 0
foreach line $original {
    set words [regexp -inline -all {\S+} $line]
    set first [lindex $words 0]

    if {$in_obstruction} {
        if {$first eq "LAYER"} {
            set layer [lindex $words 1]
            set holes [expr {[dict exists $pin_shapes $layer] ? [dict get $pin_shapes $layer] : {}}]
            set along_x [cut_holes $die_box $holes]
            set along_y [transpose [cut_holes [lindex [transpose [list $die_box]] 0] [transpose $holes]]]
            set rects [expr {[llength $along_y] < [llength $along_x] ? $along_y : $along_x}]
            lappend output "    LAYER $layer ;"
            foreach rect [lsort -integer -index 0 [lsort -integer -index 1 $rects]] {
                lassign $rect x0 y0 x1 y1
                lassign $die_box left bottom
                set corners [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 - $left}] [expr {$y1 - $bottom}]]
                lappend output "      RECT [join [lmap value $corners {microns $value}]] ;"
            }
        } elseif {$first eq "END"} {
            set in_obstruction 0
            lappend output $line
        }
        continue
    }

    if {$first eq "OBS"} {
        set in_obstruction 1
        lappend output $line
        continue
    }
    if {$first eq "PIN"} {
        set pin [lindex $words 1]
        set pending [expr {[dict exists $antenna $pin] ? [dict get $antenna $pin] : {}}]
        lappend output $line
        continue
    }
    if {$pin eq ""} {
        lappend output $line
        continue
    }

    switch -- $first {
        ANTENNAGATEAREA -
        ANTENNADIFFAREA {
            continue
        }
        ANTENNAMODEL {
            if {[dict exists $pending diff]} {
                lappend output [dict get $pending diff]
                dict unset pending diff
            }
            lappend output $line
            if {[dict exists $pending gate]} {
                lappend output [dict get $pending gate]
                dict unset pending gate
            }
            continue
        }
        PORT {
            if {[dict exists $pending diff]} {
                lappend output [dict get $pending diff]
            }
            if {[dict exists $pending gate]} {
                lappend output "    ANTENNAMODEL OXIDE1 ;" [dict get $pending gate]
            }
            set pending {}
        }
        END {
            if {[lindex $words 1] eq $pin} {
                set pin ""
            }
        }
    }
    lappend output $line
}

set target [open $lef_file w]
puts -nonewline $target [join $output "\n"]
close $target
