# ============================================================================
# power.tcl
# Typical-corner power of the netlist from activity
# ============================================================================

set netlist    $::env(POWER_NETLIST)
set activity   $::env(POWER_ACTIVITY)
set scope      $::env(POWER_SCOPE)
set report_dir $::env(POWER_REPORT_DIR)
set run        $::env(POWER_RUN)

set sram       RM_IHPSG13_1P_64x64_c2_bm_bist
set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ============================================================================
# Views
# ============================================================================

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
read_verilog $netlist
link_design acq_bank

set ::SIGNOFF_MODE func
read_sdc flow/constraints/acq_bank.sdc

# ============================================================================
# Activity
# ============================================================================

read_saif -scope $scope $activity

# A pin left without activity would take the timer's default toggle rate and
# distort the ratios, so every pin must be annotated.
report_activity_annotation -report_unannotated > $report_dir/$run.annotation.txt
set annotation [open $report_dir/$run.annotation.txt]
set unannotated -1
foreach line [split [read $annotation] "\n"] {
    if {[regexp {^unannotated\s+(\d+)} $line -> count]} {
        set unannotated $count
    }
}
close $annotation
if {$unannotated != 0} {
    puts "power: $unannotated pins without activity (see $report_dir/$run.annotation.txt)"
    exit 1
}

# ============================================================================
# Reports
# ============================================================================

report_power -digits 4 > $report_dir/$run.power.rpt
report_power -format json > $report_dir/$run.power.json
report_power -instances [get_cells *] -digits 6 > $report_dir/$run.instances.txt
puts "power: $run written to $report_dir/$run.power.rpt"
