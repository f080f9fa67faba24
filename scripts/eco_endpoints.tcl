# ============================================================================
# eco_endpoints.tcl
# Worst slack through an ECO's rewired nets
# ============================================================================

source flow/settings.tcl
set corner $::env(ENDPOINT_CORNER)
set builds [list before $::env(ENDPOINT_BEFORE) after $::env(ENDPOINT_AFTER)]

# The rewired nets are those that the ECO stage trimmed or routed again.
set nets {}
set log [open $::env(ENDPOINT_LOG)]
foreach line [split [read $log] \n] {
    if {[regexp {^eco: (trim|reroute) (\S+?),? } $line -> - net]} {
        lappend nets $net
    }
}
close $log
if {[llength $nets] == 0} {
    error "no rewired net in $::env(ENDPOINT_LOG)"
}

foreach lib [set ${corner}_libs] {
    read_liberty $lib
}

# Both layouts are read in turn into the one session, each with its own
# netlist and parasitics of this corner, at the 160 MHz grade's period.
set SIGNOFF_MODE func
set ::clock_tree_built 1
set slack [dict create]
foreach {name build} $builds {
    read_verilog $build/views/$design.v
    link_design $design
    read_spef $build/views/${design}_$corner.spef
    read_sdc flow/constraints/acq_bank.sdc
    foreach net $nets {
        if {[get_nets -quiet $net] eq ""} {
            error "$name: no net $net"
        }
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -through [get_nets $net] -path_delay $delay]
            if {[llength $paths] == 0} {
                error "$name: no $check path through $net"
            }
            set path [lindex $paths 0]
            dict set slack $net $name $check [get_property $path slack]
            dict set slack $net $name ${check}_end [get_full_name [get_property $path endpoint]]
        }
    }
}

# ============================================================================
# Table
# ============================================================================

puts "Endpoints of [llength $nets] rewired nets at the $corner corner: worst path through each net, slack in ns"
puts [format "%-28s %-6s %8s %8s  %s" Net Check "3.0" "3.1" "Endpoint in 3.0 / 3.1"]
foreach net $nets {
    foreach check {setup hold} {
        puts [format "%-28s %-6s %8.3f %8.3f  %s / %s" $net $check \
                  [dict get $slack $net before $check] [dict get $slack $net after $check] \
                  [dict get $slack $net before ${check}_end] [dict get $slack $net after ${check}_end]]
    }
}
