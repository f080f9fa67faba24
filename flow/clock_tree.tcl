# ============================================================================
# clock_tree.tcl
# Clock trees, early SRAM taps and timing repair
# ============================================================================

source flow/settings.tcl
source flow/read_corners.tcl
source flow/clock_source.tcl
read_db $build_dir/placed.odb

set SIGNOFF_MODE func
read_sdc flow/constraints/acq_bank.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
estimate_parasitics -placement

# ============================================================================
# Trees
# ============================================================================

# The kit's fanout limit of 8 holds on clock nets too, so no leaf drives more.
if {$clock_structure eq "trunk"} {
    source flow/clock_trunk.tcl
} else {
    clock_tree_synthesis -sink_clustering_size $clock_fanout -max_skew $clock_skew
}

# Port budgets count from the mean arrival at the registers, which the SDC
# reads from the built tree.
set ::clock_tree_built 1
read_sdc flow/constraints/acq_bank.sdc
estimate_parasitics -placement

# ============================================================================
# SRAM clock lead
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]


proc rise_arrival {iterm} {
    get_property [get_pins [$iterm getName]] arrival_max_rise
}

set register_total 0.0
set register_count 0
foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] ne $sram} {
        set register_total [expr {$register_total + [get_property $pin arrival_max_rise]}]
        incr register_count
    }
}
set register_mean [expr {$register_total / $register_count}]
set target [expr {$register_mean - $sram_lead}]
puts [format "clock_tree: registers of clk at %.3f ns on average, SRAM taps aimed at %.3f ns" $register_mean $target]

# The trunk has given every SRAM its own early tap already. In the balanced
# tree each SRAM clock pin climbs its branch through buffers and inverter pairs
# up to its own clock gate (or the port) and takes the net whose driver is
# nearest the target. A buffer beside that driver carries the tap to the
# pin, so the tree above sees one small load.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
        lappend srams $inst
    }
}

set moves {}
set taps  0
foreach inst $srams {
    if {$clock_structure eq "trunk"} {
        lappend moves [list [$inst getName] [rise_arrival [$inst findITerm A_CLK]] trunk]
        continue
    }
    set clock_pin [$inst findITerm A_CLK]
    set leaf_net  [$clock_pin getNet]
    set before    [rise_arrival $clock_pin]
    set best_net  $leaf_net
    set best_gap  [expr {abs($before - $target)}]
    set net       $leaf_net
    set inverted  0
    while {[set driver [driver_of $net]] ne ""} {
        set arrival [rise_arrival $driver]
        if {!$inverted && abs($arrival - $target) < $best_gap} {
            set best_net $net
            set best_gap [expr {abs($arrival - $target)}]
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            set net [[[$driver getInst] findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            break
        }
    }
    if {$best_net eq $leaf_net} {
        lappend moves [list [$inst getName] $before kept]
        continue
    }

    $clock_pin disconnect
    set tap [odb::dbInst_create $block [$db findMaster $tap_buffer] "sram_clock_tap_$taps"]
    set tap_net [odb::dbNet_create $block "sram_clock_tap_net_$taps"]
    incr taps
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $best_net
    [$tap findITerm X] connect $tap_net
    $clock_pin connect $tap_net
    $tap setLocation {*}[[[driver_of $best_net] getInst] getLocation]
    $tap setPlacementStatus PLACED
    lappend moves [list [$inst getName] $before [$best_net getName]]

    # A leaf left with no load goes, and so do its parents.
    set net $leaf_net
    while {[llength [$net getITerms]] == 1 && [set driver [driver_of $net]] ne ""} {
        set parent [[[$driver getInst] findITerm A] getNet]
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        set net $parent
    }
}
global_connect
detailed_placement
estimate_parasitics -placement

foreach move $moves {
    lassign $move name before tap
    set after [rise_arrival [[$block findInst $name] findITerm A_CLK]]
    puts [format "clock_tree: %-40s %.3f -> %.3f ns, %.3f ns ahead, from %s" \
        $name $before $after [expr {$register_mean - $after}] $tap]
}

# ============================================================================
# Functional repair
# ============================================================================

# scan_en is constant in func, where repair would shrink its tree to the
# smallest cells. The tree is held until shift mode repairs it.
source flow/scan_enable_tree.tcl
set scan_tree [scan_enable_tree $block]
set_dont_touch [get_cells $scan_tree]
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
unset_dont_touch [get_cells $scan_tree]

# ============================================================================
# Shift repair
# ============================================================================

# Shift launches scan_en 3 ns after the mean arrival of either clock and
# bounds it by one func clk period into the other clock's gates. Only the tree changes
# for setup, and hold repair pads the scan data paths.
unset_case_analysis [get_ports scan_en]
set SIGNOFF_MODE shift
read_sdc flow/constraints/acq_bank.sdc
estimate_parasitics -placement

# Cells that are held already, the spare gates, stay out of the list, since
# unset_dont_touch would free them as well.
set held {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} {
        lappend held [$inst getName]
    }
}
set held [lmap name $held { if {$name in $scan_tree} { continue } else { set name } }]
set_dont_touch [get_cells $held]
repair_timing -setup
unset_dont_touch [get_cells $held]
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Functional timing
# ============================================================================

set SIGNOFF_MODE func
read_sdc flow/constraints/acq_bank.sdc
estimate_parasitics -placement
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns

write_db  $build_dir/clock_tree.odb
write_def $build_dir/clock_tree.def
