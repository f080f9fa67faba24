# ============================================================================
# compare_views.tcl
# Liberty view arcs against the routed block's timing
# ============================================================================

source flow/settings.tcl
set corner   $::env(VIEW_CORNER)
set view_dir $build_dir/views

# Arcs by interface: a name pattern, the port direction and the measure. Each
# row takes the port of the pattern that the block finds worst.
set arcs {
    s_axis_tdata  input   setup
    s_axis_tdata  input   hold
    m_axis_tdata  output  late_output
    m_axis_tdata  output  early_output
    ahb_          input   setup
    ahb_          output  late_output
    ahb_          output  early_output
    clk           input   capacitance
    hclk          input   capacitance
}

# Returns the value in the library's units and the clock of the arc. Both
# sides are measured alike from data arrival, clock arrival and the check.
# Clock uncertainty stays out of both, since the chip applies its own.
proc measure {kind port} {
    switch -- $kind {
        setup - hold {
            set delay [expr {$kind eq "setup" ? "max" : "min"}]
            set ends [find_timing_paths -from $port -path_delay $delay]
            if {[llength $ends] == 0} {
                return ""
            }
            set end [lindex $ends 0]
            set points [get_property $end points]
            set start [get_property [lindex $points 0] arrival]
            set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}]
            set clock [sta::time_sta_ui [$end target_clk_delay]]
            set check [sta::time_sta_ui [$end margin]]
            set value [expr {$kind eq "setup" ? $data - $clock + $check : $clock + $check - $data}]
            return [list $value [get_name [get_property $end endpoint_clock]]]
        }
        late_output - early_output {
            set delay [expr {$kind eq "late_output" ? "max" : "min"}]
            set ends [find_timing_paths -to $port -path_delay $delay]
            if {[llength $ends] == 0} {
                return ""
            }
            set end [lindex $ends 0]
            return [list [sta::time_sta_ui [$end data_arrival_time]] [get_name [get_property $end startpoint_clock]]]
        }
        capacitance {
            set net [[[sta::find_pin [get_full_name $port]] term] net]
            return [list [sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] max]] ""]
        }
    }
}

# ============================================================================
# Block timing
# ============================================================================

# The view is read ahead of the netlist, so that the wrapper below links the
# view's cell and not the netlist's module of the same name.
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_liberty $view_dir/${design}_$corner.lib
read_verilog $view_dir/$design.v
link_design $design
read_spef $view_dir/${design}_$corner.spef

set SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $view_dir/${design}_model.sdc

set rows {}
foreach {pattern direction kind} $arcs {
    set ports [lmap port [get_ports -quiet ${pattern}*] {
        if {[get_property $port direction] ne $direction} continue
        set port
    }]
    if {[llength $ports] == 0} {
        error "no $direction port matches $pattern"
    }
    set worst ""
    foreach port $ports {
        set measured [measure $kind $port]
        if {$measured eq ""} {
            continue
        }
        set value [lindex $measured 0]
        if {$worst eq "" || ($kind eq "early_output" ? $value < $worst : $value > $worst)} {
            set worst $value
            set row [list $kind [get_full_name $port] [lindex $measured 1] $value]
        }
    }
    if {$worst eq ""} {
        error "no $kind path at any $direction port of $pattern"
    }
    lappend rows $row
}

set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock] [get_property $clock period] \
        [get_full_name [lindex [get_property $clock sources] 0]]
}
set loads {}
foreach port [all_outputs] {
    lappend loads [get_full_name $port] [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
}

# ============================================================================
# View in a wrapper
# ============================================================================

set library ${design}_$corner
set wrapper [file tempfile wrapper_file]
set names {}
set declarations {}
set connections {}
foreach port [get_lib_pins $library/$design/*] {
    if {[$port is_bus_bit] || [$port is_pwr_gnd]} {
        continue
    }
    set name [get_name $port]
    set range ""
    if {[$port is_bus]} {
        set indices {}
        set members [$port member_iterator]
        while {[$members has_next]} {
            regexp {\[(\d+)\]$} [get_name [$members next]] -> index
            lappend indices $index
        }
        $members finish
        set range "\[[lindex $indices 0]:[lindex $indices end]\] "
    }
    lappend names $name
    lappend declarations "  [get_property $port direction] $range$name;"
    lappend connections ".$name\($name\)"
}
puts $wrapper "module ${library}_wrapper ([join $names {, }]);"
puts $wrapper "[join $declarations \n]"
puts $wrapper "  $design view ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $wrapper_file
file delete $wrapper_file
link_design ${library}_wrapper

# The wrapper's clocks are propagated, which takes the arcs as they stand at
# the view's ports, with its clock tree inside them.
foreach {clock period source} $clocks {
    create_clock -name $clock -period $period [get_ports $source]
}
set_propagated_clock [all_clocks]
foreach {port load} $loads {
    set_load $load [get_ports $port]
}

foreach row $rows {
    lassign $row kind name clock
    set port [get_ports $name]
    if {$kind in {setup hold}} {
        set_input_delay 0 -clock $clock -add_delay $port
    } elseif {$kind ne "capacitance"} {
        set_output_delay 0 -clock $clock -add_delay $port
    }
}

# The view's delay arcs carry no on-chip variation, which the chip adds with
# its own derate, while its checks already hold the block's. The second pass
# takes the derate of the model SDC, as a chip with the same OCV would.
proc measure_rows {rows} {
    lmap row $rows {
        lassign $row kind name
        set measured [measure $kind [get_ports $name]]
        if {$measured eq ""} {
            error "no $kind arc at $name in the view"
        }
        lindex $measured 0
    }
}
set plain [measure_rows $rows]
set source [open $view_dir/${design}_model.sdc]
foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*set_timing_derate\s} $line]} {
        eval $line
    }
}
close $source
set derated [measure_rows $rows]

# ============================================================================
# Table
# ============================================================================

puts ""
puts "Corner $corner (time in ns, capacitance in pF)"
puts [format "%-14s %-18s %10s %10s %10s %10s %10s" Arc Port Liberty "With OCV" Block Difference "With OCV"]
foreach row $rows view $plain view_ocv $derated {
    lassign $row kind name clock block
    puts [format "%-14s %-18s %10.4f %10.4f %10.4f %10.4f %10.4f" $kind $name $view $view_ocv $block \
              [expr {$view - $block}] [expr {$view_ocv - $block}]]
}
