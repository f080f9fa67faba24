# ============================================================================
# spare_cells.tcl
# Spare gates and flip-flops for metal-only changes
# ============================================================================

source flow/settings.tcl
source flow/read_views.tcl
read_db $build_dir/scan_stitch.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source flow/clock_source.tcl

# ============================================================================
# Group sites
# ============================================================================

# A cell belongs to a slice by its name, and every other named cell outside
# the SRAMs to the spine. Synthesized glue has no hierarchical name.
proc unit_of {name} {
    global spare_slice_pattern
    if {[regexp $spare_slice_pattern $name -> slice]} {
        return slice$slice
    }
    if {[string first . $name] > 0} {
        return spine
    }
    return ""
}

proc median {values} {
    lindex [lsort -integer $values] [expr {[llength $values] / 2}]
}

proc site_of {insts} {
    list [median [lmap inst $insts { lindex [$inst getLocation] 0 }]] \
         [median [lmap inst $insts { lindex [$inst getLocation] 1 }]]
}

set units {}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
        continue
    }
    set unit [unit_of [$inst getName]]
    if {$unit ne ""} {
        dict lappend units $unit $inst
    }
}

# One group at the median of each slice's cells, and the spine's cells cut
# by x into equal parts with a group at the median of each
set sites {}
foreach unit [lsort -dictionary [dict keys $units]] {
    if {$unit ne "spine"} {
        dict set sites $unit [list $unit [site_of [dict get $units $unit]]]
    }
}
set spine_spare_groups [expr {$spare_groups - [dict size $sites]}]
if {$spine_spare_groups < 1} {
    error "spare_cells: [dict size $sites] slices leave no spine group of $spare_groups"
}
set spine [lsort -integer -index 1 [lmap inst [dict get $units spine] { list $inst {*}[$inst getLocation] }]]
for {set part 0} {$part < $spine_spare_groups} {incr part} {
    set first [expr {$part * [llength $spine] / $spine_spare_groups}]
    set last  [expr {($part + 1) * [llength $spine] / $spine_spare_groups - 1}]
    set insts [lmap entry [lrange $spine $first $last] { lindex $entry 0 }]
    dict set sites spine$part [list spine [site_of $insts]]
}

# A site within reach of an SRAM's halo moves to the nearest side outside it,
# so that legalization does not scatter the group around the macro.
set reach [expr {round(($sram_halo + $spare_row_width) * $dbu)}]
set core  [$block getCoreArea]
foreach group [dict keys $sites] {
    lassign [dict get $sites $group] unit site
    lassign $site x y
    foreach sram $srams {
        set box [$sram getBBox]
        set left   [expr {[$box xMin] - $reach}]
        set right  [expr {[$box xMax] + $reach}]
        set bottom [expr {[$box yMin] - $reach}]
        set top    [expr {[$box yMax] + $reach}]
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                            [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
            set moves [lmap move $moves {
                lassign $move distance to_x to_y
                if {$to_x < [$core xMin] || $to_x > [$core xMax] || $to_y < [$core yMin] || $to_y > [$core yMax]} {
                    continue
                }
                set move
            }]
            lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
        }
    }
    dict set sites $group [list $unit [list $x $y]]
}

# ============================================================================
# Clock gates by unit
# ============================================================================

# A spare flip-flop with a tied clock is an unclocked register to the timer
# (check_setup -no_clock), so each one joins the nearest clock gate whose
# flip-flops all belong to the group's unit. The tree builder then balances
# it with them, and the gate stops its clock whenever that unit is idle.
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set owners {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            lappend owners [unit_of [[$pin getInst] getName]]
        }
    }
    set owners [lsort -unique $owners]
    if {[llength $owners] == 1 && $owners ne ""} {
        dict lappend gates $owners $inst
    }
}

proc nearest {insts x y} {
    set best ""
    set best_distance ""
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# ============================================================================
# Spare groups
# ============================================================================

set spares  {}
set touched {}
foreach group [lsort -dictionary [dict keys $sites]] {
    lassign [dict get $sites $group] unit site
    lassign $site x y
    if {![dict exists $gates $unit]} {
        error "spare_cells: no clock gate serves only $unit"
    }
    set gate [nearest [dict get $gates $unit] $x $y]
    set clock_net [[$gate findITerm GCLK] getNet]
    lassign [source_of [$gate findITerm CLK]] kind clock

    set masters [list $spare_tie 1 {*}$spare_group]
    set width 0
    foreach {master count} $masters {
        incr width [expr {$count * [[$db findMaster $master] getWidth]}]
    }
    set row_width  [expr {round($spare_row_width * $dbu)}]
    set row_height [[$db findMaster $spare_tie] getHeight]
    set rows       [expr {($width + $row_width - 1) / $row_width}]
    set start_x    [expr {$x - $row_width / 2}]
    set place_x    $start_x
    set place_y    [expr {$y - $rows * $row_height / 2}]

    set low [odb::dbNet_create $block ${spare_prefix}${group}_low]
    set made 0
    foreach {master count} $masters {
        set function [regsub {^sg13g2_(.+?)(_\d+)?$} $master {\1}]
        for {set number 0} {$number < $count} {incr number} {
            set name [expr {$master eq $spare_tie ? "${spare_prefix}${group}_tie" : "${spare_prefix}${group}_${function}_$number"}]
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && $master eq $spare_tie} {
                    $pin connect $low
                } elseif {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "CLK"} {
                    $pin connect $clock_net
                } elseif {[$pin isInputSignal]} {
                    $pin connect $low
                }
            }

            if {$place_x + [[$inst getMaster] getWidth] > $start_x + $row_width} {
                set place_x $start_x
                incr place_y $row_height
            }
            $inst setLocation $place_x $place_y
            $inst setPlacementStatus PLACED
            incr place_x [[$inst getMaster] getWidth]

            lappend spares $inst
            if {[$inst findITerm CLK] eq "NULL"} {
                lappend touched $name
            }
            incr made
        }
    }
    puts [format "spare_cells: %-7s %2d cells at (%.1f %.1f) um, flip-flops on %s of %s" $group $made \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$gate getName] $clock]
}

set spare_count [expr {$spare_groups * $spare_group_size}]
if {[llength $spares] != $spare_count} {
    error "spare_cells: [llength $spares] spare cells made, the settings give $spare_count"
}

# The gates and ties are held against optimization. The flip-flops are left
# free, because the tree builder stops on a held sink (ODB-0370).
set_dont_touch [get_cells $touched]
global_connect

# ============================================================================
# Constraint checks
# ============================================================================

# Every spare pin must be constant or clocked in both modes.
file mkdir $build_dir/reports
foreach mode {func shift} {
    set SIGNOFF_MODE $mode
    read_sdc flow/constraints/acq_bank.sdc
    set report $build_dir/reports/spare_check_setup_$mode.rpt
    check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
    if {[file size $report] > 0} {
        error "spare_cells: constraints leave gaps in $mode, see $report"
    }
}
puts "spare_cells: [llength $spares] spare cells, [llength $touched] of them held"

write_db  $build_dir/spare_cells.odb
write_def $build_dir/spare_cells.def
