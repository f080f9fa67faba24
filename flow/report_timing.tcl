# ============================================================================
# report_timing.tcl
# Placed timing at the slow corner with OCV
# ============================================================================

source flow/settings.tcl
source flow/read_views.tcl
read_db $build_dir/placed.odb

if {[info exists ::env(SIGNOFF_MODE)]} {
    set SIGNOFF_MODE $::env(SIGNOFF_MODE)
} else {
    set SIGNOFF_MODE func
}
read_sdc flow/constraints/acq_bank.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
estimate_parasitics -placement

set report_dir $build_dir/reports
file mkdir $report_dir
set summary [open $report_dir/timing_$SIGNOFF_MODE.summary w]
foreach clock {clk hclk} {
    set worst [get_property [lindex [find_timing_paths -path_group $clock -group_path_count 1] 0] slack]
    set total 0.0
    foreach path [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
        set total [expr {$total + [get_property $path slack]}]
    }
    puts $summary [format "%-6s worst slack %8.3f ns   tns %10.3f ns" $clock $worst $total]
}
close $summary

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/timing_${SIGNOFF_MODE}_setup.rpt

# ============================================================================
# Sample inputs and the code bus to the last slice
# ============================================================================

# The sample port's fan-out and the code bus to the slice farthest down the
# hypothesis order are the paths that the floorplan of each SRAM row bears
# on. Each worst path is given with the distance between its ends.
proc path_ends {path} {
    set from [get_property [get_property $path startpoint] full_name]
    set to   [get_property [get_property $path endpoint] full_name]
    set points {}
    foreach name [list $from $to] {
        set inst [[ord::get_db_block] findInst [regsub {/[^/]+$} $name {}]]
        if {$inst eq "NULL"} {
            set bterm [[ord::get_db_block] findBTerm $name]
            lappend points [lrange [[$bterm getBBox] ll] 0 1]
        } else {
            lappend points [list [[$inst getBBox] xCenter] [[$inst getBBox] yCenter]]
        }
    }
    lassign $points start end
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set length [expr {(abs([lindex $start 0] - [lindex $end 0]) + abs([lindex $start 1] - [lindex $end 1])) / double($dbu)}]
    format "%-9.3f %8.0f um  %s -> %s" [get_property $path slack] $length $from $to
}

if {$SIGNOFF_MODE eq "func"} {
    set last_slice [expr {[llength [get_cells -filter "ref_name == $sram" *g_slice*]] - 1}]
    set groups [list \
        "sample inputs"                [list -from [get_ports s_axis_*]] \
        "into the code bus segment"    [list -to [get_pins -of_objects [get_cells "u_code_store.g_segment\\\[$last_slice\\\].segment*"] -filter "direction == input"]] \
        "from the code bus segment"    [list -from [get_cells "u_code_store.g_segment\\\[$last_slice\\\].segment*"]]]
    set paths [open $report_dir/timing_func_paths.rpt w]
    puts $paths "Slack (ns) Length     Path, slice h$last_slice for the code bus"
    foreach {title selection} $groups {
        puts $paths "$title:"
        foreach path [find_timing_paths {*}$selection -path_delay max -group_path_count 3 -endpoint_path_count 1] {
            puts $paths "  [path_ends $path]"
        }
    }
    close $paths
}
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/timing_${SIGNOFF_MODE}_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
