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
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/timing_${SIGNOFF_MODE}_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
