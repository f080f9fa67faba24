# ============================================================================
# extract.tcl
# Parasitics per corner and routed timing
# ============================================================================

source flow/settings.tcl
source flow/read_corners.tcl
read_db $build_dir/final.odb

set SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc flow/constraints/acq_bank.sdc

# ============================================================================
# Extraction
# ============================================================================

# The kit's rules give nominal wiring. The slow corner takes its capacitance
# 12% above that and the fast corner 12% below, as sign-off does, by the
# capacitance unit of a copy of the SPEF.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
set view_dir $build_dir/views
file mkdir $view_dir
write_spef $build_dir/$design.spef

set source [open $build_dir/$design.spef]
set text [read $source]
close $source
foreach {corner scale} $capacitance_scale {
    set copy [open $view_dir/${design}_$corner.spef w]
    puts -nonewline $copy [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $copy
    read_spef -corner $corner $view_dir/${design}_$corner.spef
}

# ============================================================================
# Timing
# ============================================================================

set report_dir $build_dir/reports
set summary [open $report_dir/timing_routed.summary w]
foreach clock {clk hclk} {
    foreach {corner delay} {slow max slow min fast min} {
        set paths [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner -group_path_count 1]
        set worst [get_property [lindex $paths 0] slack]
        puts $summary [format "%-6s %-5s %-4s worst slack %8.3f ns" $clock $corner $delay $worst]
    }
}
close $summary

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/timing_routed_setup.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 3 > $report_dir/timing_routed_hold_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $report_dir/timing_routed_hold_fast.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_latency
