# ============================================================================
# hold_census.tcl
# Hold buffers of the routed layout by endpoint class
# ============================================================================

source flow/settings.tcl
set build_dir  $::env(HOLD_BUILD)
set report_dir $::env(HOLD_REPORT_DIR)
set netlist    $build_dir/power_routed/$design.v
set spef       $build_dir/power_routed/typical.spef
set activity   $build_dir/power_routed/workload.pins.saif
set scope      acq_bank_tb/dut
set stage_defs [list clock_tree $build_dir/clock_tree.def global_route $build_dir/global_route.def \
                     final $build_dir/final.def]

set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib   $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_lib   $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib

proc fail {message} {
    puts "hold_census: FAIL $message"
    exit 1
}

foreach file [list $netlist $spef $activity $cell_lib $sram_lib {*}[dict values $stage_defs]] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
file mkdir $report_dir

# ============================================================================
# Views
# ============================================================================

read_liberty $cell_lib
read_liberty $sram_lib
read_verilog $netlist
link_design $design

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc flow/constraints/acq_bank.sdc
read_spef $spef
read_saif -scope $scope $activity

set buffers [get_cells -quiet hold*]
if {[llength $buffers] == 0} {
    fail "no hold buffers in $netlist"
}
set buffer_names [lmap cell $buffers { get_full_name $cell }]

# ============================================================================
# Annotation of the buffers
# ============================================================================

# The whole design is held to full annotation by the power measurement. Here
# only the buffers matter, so every one of their pins must carry activity and
# every output its parasitics.
set scratch $report_dir/hold_census.annotation.txt
report_activity_annotation -report_unannotated > $scratch
set file [open $scratch]
set unannotated [regexp -all -line {^\s+hold\S*$} [read $file]]
close $file
if {$unannotated > 0} {
    fail "$unannotated hold buffer pins without activity (see $scratch)"
}

set scratch $report_dir/hold_census.parasitics.txt
report_parasitic_annotation -report_unannotated > $scratch
set file [open $scratch]
set unannotated [regexp -all -line {^\s+hold\S*$} [read $file]]
close $file
if {$unannotated > 0} {
    fail "$unannotated hold buffer outputs without parasitics (see $scratch)"
}

# ============================================================================
# Stage of insertion
# ============================================================================

# Hold repair runs after the clock tree, after global routing and in the
# routed ECO, so a buffer belongs to the first of those DEFs that holds it.
# A later repair can remove an earlier buffer, so only the final DEF's count.
foreach {stage def} $stage_defs {
    set placed($stage) {}
    set file [open $def]
    set in_components 0
    while {[gets $file line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set in_components 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            break
        } elseif {$in_components && [regexp {^\s*-\s+(hold\S*)\s} $line -> name]} {
            dict set placed($stage) $name 1
        }
    }
    close $file
}
set stage_of {}
foreach name [dict keys $placed(final)] {
    foreach stage [dict keys $stage_defs] {
        if {[dict exists $placed($stage) $name]} {
            dict set stage_of $name $stage
            break
        }
    }
}
foreach name $buffer_names {
    if {![dict exists $stage_of $name]} {
        fail "$name is in the netlist but not in the final DEF"
    }
}

# ============================================================================
# Clocks of start and end points
# ============================================================================

proc clock_names {pin} {
    return [lsort -unique [lmap clock [get_property $pin clocks] { get_full_name $clock }]]
}

# A port's clock is that of its delay constraint, read from its worst path.
# A port without a timed path (scan_en held by case analysis) has none.
array set port_clock {}
proc port_clocks {port side} {
    global port_clock
    set key "$side,[get_full_name $port]"
    if {![info exists port_clock($key)]} {
        set path [find_timing_paths -$side $port -path_delay max -unique_paths_to_endpoint]
        set clocks {}
        foreach one $path {
            set clock [get_property $one [expr {$side eq "from" ? "startpoint_clock" : "endpoint_clock"}]]
            if {$clock ne "" && $clock ne "NULL"} {
                lappend clocks [get_full_name $clock]
            }
        }
        set port_clock($key) [lsort -unique $clocks]
    }
    return $port_clock($key)
}

proc is_port {object} {
    if {[sta::object_type $object] eq "Port"} {
        return 1
    }
    return [get_property $object is_port]
}

proc capture_clocks {pin} {
    if {[is_port $pin]} {
        return [port_clocks $pin to]
    }
    set cell [get_cells -of_objects $pin]
    set clocks {}
    # A clock gate's enable is checked against the clock at its clock pin
    if {[string match sg13g2_*lgcp_* [get_property $cell ref_name]]} {
        foreach clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] {
            lappend clocks {*}[clock_names $clock_pin]
        }
        return [lsort -unique $clocks]
    }
    foreach clock_pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $clock_pin is_register_clock]} {
            lappend clocks {*}[clock_names $clock_pin]
        }
    }
    return [lsort -unique $clocks]
}

# ============================================================================
# Endpoints of each buffer
# ============================================================================

# The timer's fanout follows the rest of the hold chain and any logic after
# it. An output port comes back as a top-level pin without a cell.
set kinds {}
set endpoint_of {}
set launch_of {}
set through_logic {}
foreach cell $buffers {
    set name   [get_full_name $cell]
    set input  [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]

    set launch {}
    foreach start [get_fanin -to $input -startpoints_only -flat] {
        if {[is_port $start]} {
            lappend launch {*}[port_clocks $start from]
        } else {
            lappend launch {*}[clock_names $start]
        }
    }
    dict set launch_of $name [lsort -unique $launch]

    set endpoints {}
    foreach end [get_fanout -from $output -endpoints_only -flat] {
        set end_name [get_full_name $end]
        if {[is_port $end]} {
            set kind port
        } else {
            set end_cell [get_cells -of_objects $end]
            set reference [get_property $end_cell ref_name]
            set pin [get_property $end lib_pin_name]
            if {$reference eq $sram} {
                set kind "sram [regsub {\[\d+\]$} $pin {}]"
            } elseif {[string match sg13g2_sdfrbpq_* $reference] && $pin eq "SCD"} {
                set kind scan
            } elseif {[string match sg13g2_*df* $reference] && $pin eq "D"} {
                set kind register
            } elseif {[string match sg13g2_*lgcp_* $reference] && $pin eq "GATE"} {
                set kind gate
            } else {
                set kind "unknown $reference/$pin"
            }
        }
        if {![dict exists $kinds $end_name]} {
            dict set kinds $end_name [list $kind [capture_clocks $end]]
        }
        lappend endpoints $end_name
    }
    dict set endpoint_of $name [lsort -unique $endpoints]

    foreach load [get_fanout -from $output -flat -only_cells] {
        if {$load eq [sta::top_instance]} {
            continue
        }
        set reference [get_property $load ref_name]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $reference] && $reference ne $sram
            && ![string match sg13g2_*df* $reference]} {
            lappend through_logic $name
            break
        }
    }
}

# ============================================================================
# Classes
# ============================================================================

# An endpoint is a crossing when every register that launches into it through
# its hold buffers runs on the other clock. Hold is false between clk and
# hclk, so such a buffer pads no checked path. Endpoints with launches on
# both clocks keep the class of their pin and are counted apart.
set classes {sram register gate port scan crossing}
array set title {
    sram      "SRAM inputs"
    scan      "Scan data (SCD)"
    crossing  "Crossings clk/hclk"
    register  "Other registers (D)"
    gate      "Clock-gate enables"
    port      "Output ports"
}

set launch_of_endpoint {}
dict for {name endpoints} $endpoint_of {
    foreach end $endpoints {
        dict lappend launch_of_endpoint $end {*}[dict get $launch_of $name]
    }
}

set class_of_endpoint {}
set mixed {}
set unclassified {}
dict for {end entry} $kinds {
    lassign $entry kind capture
    set launch [lsort -unique [dict get $launch_of_endpoint $end]]
    set other [lmap clock $launch { expr {$clock in $capture ? [continue] : $clock} }]
    if {[llength $capture] != 1} {
        lappend unclassified "$end captured by {$capture}"
        continue
    }
    if {[llength $launch] > 0 && [llength $other] == [llength $launch]} {
        dict set class_of_endpoint $end crossing
        continue
    }
    if {[llength $other] > 0} {
        lappend mixed $end
    }
    switch -glob -- $kind {
        sram*    { dict set class_of_endpoint $end sram }
        scan     { dict set class_of_endpoint $end scan }
        register { dict set class_of_endpoint $end register }
        gate     { dict set class_of_endpoint $end gate }
        port     { dict set class_of_endpoint $end port }
        default  { lappend unclassified "$end has no class ([lindex $kind 1])" }
    }
}

# A buffer serving several classes is counted once, under the first of its
# classes in the order of the list, which runs from functional data to scan
# data and crossings.
set class_of_buffer {}
set overlap {}
foreach name $buffer_names {
    set served {}
    foreach end [dict get $endpoint_of $name] {
        if {[dict exists $class_of_endpoint $end]} {
            lappend served [dict get $class_of_endpoint $end]
        }
    }
    set served [lsort -unique $served]
    if {[llength $served] == 0} {
        lappend unclassified "$name serves no classified endpoint"
        continue
    }
    foreach class $classes {
        if {$class in $served} {
            dict set class_of_buffer $name $class
            break
        }
    }
    if {[llength $served] > 1} {
        dict incr overlap [join [lmap class $classes { expr {$class in $served ? $class : [continue]} }] +]
    }
}

# ============================================================================
# Power and area
# ============================================================================

set scratch $report_dir/hold_census.power.txt
report_power -instances $buffers -digits 9 > $scratch
set file [open $scratch]
set power_of {}
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(hold\S*)$} $line -> internal switching leakage total name]} {
        dict set power_of $name [expr {$total * 1e3}]
    }
}
close $file

set scratch $report_dir/hold_census.design.txt
report_power -digits 9 > $scratch
set file [open $scratch]
set text [read $file]
close $file
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> design_total]
    || ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> macro_total]} {
    fail "no design power in $scratch"
}
set cell_power [expr {($design_total - $macro_total) * 1e3}]

set area_of {}
foreach cell $buffers {
    dict set area_of [get_full_name $cell] [get_property [get_lib_cells -of_objects $cell] area]
}

foreach name $buffer_names {
    if {![dict exists $power_of $name]} {
        fail "no power reported for $name (see $report_dir/hold_census.power.txt)"
    }
}

# ============================================================================
# Census
# ============================================================================

foreach class $classes {
    set count($class)  0
    set ends($class)   0
    set area($class)   0.0
    set power($class)  0.0
}
dict for {name class} $class_of_buffer {
    incr count($class)
    set area($class)  [expr {$area($class) + [dict get $area_of $name]}]
    set power($class) [expr {$power($class) + [dict get $power_of $name]}]
}
dict for {end class} $class_of_endpoint {
    incr ends($class)
}

set sram_pins {}
dict for {end entry} $kinds {
    if {[dict exists $class_of_endpoint $end] && [dict get $class_of_endpoint $end] eq "sram"} {
        dict incr sram_pins [lindex [lindex $entry 0] 1]
    }
}

set report [open $report_dir/hold_census.txt w]
puts $report "hold_census: $design routed netlist $netlist"
puts $report "hold_census: parasitics $spef, activity $activity, typical corner, func mode"
puts $report ""
puts $report [format "%-22s %8s %10s %12s %11s" Class Buffers Endpoints "Area (um2)" "Power (mW)"]
set total_count 0
set total_ends  0
set total_area  0.0
set total_power 0.0
foreach class {sram scan crossing register gate port} {
    puts $report [format "%-22s %8d %10d %12.2f %11.4f" $title($class) $count($class) $ends($class) \
        $area($class) $power($class)]
    incr total_count $count($class)
    incr total_ends  $ends($class)
    set total_area  [expr {$total_area + $area($class)}]
    set total_power [expr {$total_power + $power($class)}]
}
puts $report [format "%-22s %8d %10d %12.2f %11.4f" Total $total_count $total_ends $total_area $total_power]
puts $report ""
puts $report [format "Standard-cell power at full load   %.4f mW" $cell_power]
puts $report [format "Share of the hold buffers          %.2f%%" [expr {100.0 * $total_power / $cell_power}]]
puts $report ""
puts $report "SRAM pins served (endpoints)"
dict for {pin number} $sram_pins {
    puts $report [format "  %-10s %6d" $pin $number]
}
puts $report ""
puts $report "Buffers serving several classes, counted under the first"
if {[dict size $overlap] == 0} {
    puts $report "  none"
}
dict for {combination number} $overlap {
    puts $report [format "  %-24s %6d" $combination $number]
}
puts $report ""
puts $report [format "Endpoints launched from both clocks  %d" [llength $mixed]]
foreach end $mixed {
    puts $report "  $end"
}
puts $report [format "Buffers reaching endpoints through logic gates  %d" [llength $through_logic]]
puts $report ""
puts $report "Buffers by stage of insertion"
puts $report [format "  %-14s %8s %8s %8s %8s %8s %8s" Stage sram scan crossing register gate port]
foreach stage [dict keys $stage_defs] {
    set row {}
    foreach class {sram scan crossing register gate port} {
        set number 0
        dict for {name buffer_class} $class_of_buffer {
            if {$buffer_class eq $class && [dict get $stage_of $name] eq $stage} {
                incr number
            }
        }
        lappend row $number
    }
    puts $report [format "  %-14s %8d %8d %8d %8d %8d %8d" $stage {*}$row]
}
puts $report ""
puts $report "Buffers by cell"
set cells {}
foreach cell $buffers {
    dict incr cells [get_property $cell ref_name]
}
foreach reference [lsort [dict keys $cells]] {
    puts $report [format "  %-24s %6d" $reference [dict get $cells $reference]]
}

# Per-buffer list for the recovery work
set list [open $report_dir/hold_census.list w]
puts $list "# buffer cell stage class served launch path area_um2 power_mw endpoints"
foreach cell $buffers {
    set name [get_full_name $cell]
    set class [expr {[dict exists $class_of_buffer $name] ? [dict get $class_of_buffer $name] : "unclassified"}]
    set served [lsort -unique [lmap end [dict get $endpoint_of $name] {
        expr {[dict exists $class_of_endpoint $end] ? [dict get $class_of_endpoint $end] : "unclassified"}
    }]]
    set path [expr {$name in $through_logic ? "logic" : "chain"}]
    puts $list [format "%s %s %s %s %s %s %s %.4f %.6f %s" $name [get_property $cell ref_name] \
        [dict get $stage_of $name] $class [join $served +] [join [dict get $launch_of $name] +] $path \
        [dict get $area_of $name] [dict get $power_of $name] [join [dict get $endpoint_of $name] ,]]
}
close $list

# ============================================================================
# Checks
# ============================================================================

puts $report ""
puts $report [format "Hold instances in the netlist       %d" [llength $buffers]]
puts $report [format "Hold instances in the final DEF     %d" [dict size $stage_of]]
puts $report [format "Buffers classified                  %d" $total_count]
puts $report [format "Unclassified                        %d" [llength $unclassified]]
foreach entry $unclassified {
    puts $report "  $entry"
}
close $report

set status 0
if {[llength $unclassified] > 0} {
    puts "hold_census: FAIL [llength $unclassified] unclassified, first [lindex $unclassified 0]"
    set status 1
}
if {$total_count != [llength $buffers]} {
    puts "hold_census: FAIL $total_count buffers classified of [llength $buffers]"
    set status 1
}
if {[dict size $stage_of] != [llength $buffers]} {
    puts "hold_census: FAIL [dict size $stage_of] hold instances in the DEFs, [llength $buffers] in the netlist"
    set status 1
}
if {$status} {
    exit 1
}
puts [format "hold_census: %d buffers, %.2f um2, %.4f mW of %.4f mW, written to %s" \
    $total_count $total_area $total_power $cell_power $report_dir/hold_census.txt]
