# ============================================================================
# eco_picture.tcl
# Rewired nets and spare cells of a metal-only ECO
# ============================================================================

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The rewired nets are those that the ECO stage trimmed or routed again,
# and the changed pins those that it moved.
set nets {}
set log [open $::env(PICTURE_LOG)]
foreach line [split [read $log] \n] {
    if {[regexp {^eco: (trim|reroute) (\S+?),? } $line -> - name]} {
        lappend nets $name
    }
}
close $log
if {[llength $nets] == 0} {
    error "eco_picture: no rewired net in $::env(PICTURE_LOG)"
}

# Only the highlighted nets are drawn over the cells.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Rewired nets in one colour, the cells on them in another, spare cells in
# a third
set area ""
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_picture: no net $name"
    }
    gui::highlight_net $name 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        gui::highlight_inst [$inst getName] 1
        if {![$iterm isOutputSignal]} {
            continue
        }
        set box [$inst getBBox]
        foreach {x1 y1 x2 y2} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] break
        if {$area eq ""} {
            set area [list $x1 $y1 $x2 $y2]
        } else {
            set area [list [expr {min([lindex $area 0], $x1)}] [expr {min([lindex $area 1], $y1)}] \
                           [expr {max([lindex $area 2], $x2)}] [expr {max([lindex $area 3], $y2)}]]
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} {
        gui::highlight_inst [$inst getName] 2
    }
}

# The view spans the rewired nets' drivers with a margin of 20 um, which
# takes in the two cells whose pins changed.
set margin [expr {20 * $dbu}]
set view [lmap value [list [expr {[lindex $area 0] - $margin}] [expr {[lindex $area 1] - $margin}] \
                           [expr {[lindex $area 2] + $margin}] [expr {[lindex $area 3] + $margin}]] {
    expr {double($value) / $dbu}
}]
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -area $view -resolution $resolution $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
    error "eco_picture: no picture written"
}
puts "eco_picture: [llength $nets] nets in [format {%.1f x %.1f} [expr {[lindex $view 2] - [lindex $view 0]}] \
    [expr {[lindex $view 3] - [lindex $view 1]}]] um"
