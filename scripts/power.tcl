# ============================================================================
# power.tcl
# Typical-corner power of the netlist from activity
# ============================================================================

source flow/settings.tcl
set netlist    $::env(POWER_NETLIST)
set activity   $::env(POWER_ACTIVITY)
set scope      $::env(POWER_SCOPE)
set report_dir $::env(POWER_REPORT_DIR)
set run        $::env(POWER_RUN)
set spef       [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]

set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ============================================================================
# Views
# ============================================================================

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
read_verilog $netlist
link_design $design

# A routed netlist brings its clock tree and wires, so its clocks are
# propagated and the parasitics replace the timer's wire-free loads.
set ::SIGNOFF_MODE func
if {$spef ne ""} {
    set ::clock_tree_built 1
}
read_sdc flow/constraints/acq_bank.sdc

# ============================================================================
# Parasitics
# ============================================================================

proc net_of {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return [get_nets -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    return [expr {$net eq "NULL" ? "" : $net}]
}

# A driver without parasitics is accepted only where it drives no load, as
# an unused input port or a dangling buffer does.
if {$spef ne ""} {
    read_spef $spef
    report_parasitic_annotation -report_unannotated > $report_dir/$run.parasitics.txt
    set parasitics [open $report_dir/$run.parasitics.txt]
    set missing {}
    foreach line [split [read $parasitics] "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> driver]} {
            continue
        }
        if {[get_pins -quiet $driver] eq "" && [get_nets -quiet $driver] eq ""} {
            lappend missing $driver
            continue
        }
        set net [net_of $driver]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            lappend missing $driver
        }
    }
    close $parasitics
    if {[llength $missing] > 0} {
        puts "power: [llength $missing] driven loads without parasitics, first [lindex $missing 0]\
              (see $report_dir/$run.parasitics.txt)"
        exit 1
    }
}

# ============================================================================
# Activity
# ============================================================================

read_saif -scope $scope $activity

# A pin left without activity would take the timer's default toggle rate and
# distort the ratios, so every connected pin must be annotated. An output
# that drives no net (a dangling buffer, say) is left to the timer, which
# propagates its activity from the cell's inputs.
report_activity_annotation -report_unannotated > $report_dir/$run.annotation.txt
set annotation [open $report_dir/$run.annotation.txt]
set unannotated -1
set listed      {}
foreach line [split [read $annotation] "\n"] {
    if {[regexp {^unannotated\s+(\d+)} $line -> count]} {
        set unannotated $count
    } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
        lappend listed $pin
    }
}
close $annotation

set connected {}
foreach pin $listed {
    if {[net_of $pin] ne ""} {
        lappend connected $pin
    }
}
if {$unannotated != [llength $listed] || [llength $connected] > 0} {
    puts "power: $unannotated pins without activity, [llength $connected] of them connected\
          (see $report_dir/$run.annotation.txt)"
    exit 1
}
if {$unannotated > 0} {
    puts "power: $unannotated unconnected pins take their activity from the cell inputs"
}

# ============================================================================
# Reports
# ============================================================================

report_power -digits 4 > $report_dir/$run.power.rpt
report_power -format json > $report_dir/$run.power.json
report_power -instances [get_cells *] -digits 6 > $report_dir/$run.instances.txt
puts "power: $run written to $report_dir/$run.power.rpt"
