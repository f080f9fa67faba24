# ============================================================================
# eco_patch.tcl
# Functional ECO on the released routed database
# ============================================================================

source flow/settings.tcl
source flow/read_corners.tcl
set release_dir $build_dir
set eco_dir     $::env(ECO_DIR)
read_db $release_dir/final.odb
source $eco_dir/edits.tcl

set SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc flow/constraints/acq_bank.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set db    [ord::get_db]
set block [ord::get_db_block]

# The layout escapes the brackets of instance names.
proc layout_name {name} {
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [layout_name $name]]
    if {$inst eq "NULL"} {
        error "eco_patch: no instance $name in the layout"
    }
    return $inst
}

proc pin_net {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "eco_patch: [$inst getName] has no pin $pin"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "eco_net_[$inst getName]_$pin"]
        $term connect $net
    }
    return $net
}

# ============================================================================
# Released cells
# ============================================================================

# Every released cell is locked, so that legalization moves only new ones.
set released {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isFiller]} {
        $inst setPlacementStatus LOCKED
        dict set released [$inst getName] 1
    }
}
puts "eco_patch: [dict size $released] released cells locked"

remove_fillers
set fill_left 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        incr fill_left
    }
}
puts "eco_patch: $fill_left fill cells left after their removal"
global_route -start_incremental

# ============================================================================
# New cells
# ============================================================================

# New flip-flops are scan flip-flops from the start. Their test pins follow
# the chain below.
set touched_nets {}
foreach entry $eco_added_registers {
    lassign $entry name master gate
    set twin [dict get $scan_twins $master]
    odb::dbInst_create $block [$db findMaster $twin] [layout_name $name]
}
foreach entry $eco_gates {
    lassign $entry name master
    odb::dbInst_create $block [$db findMaster $master] $name
}

# A removed register leaves its chain slot, clock leaf and scan enable to
# a new register on the same clock gate.
proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[[$driver getInst] getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} {
            return [[$driver getInst] getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

set slots {}
foreach name $eco_removed_registers {
    set inst [find_inst $name]
    dict set slots [clock_gate_of $inst] $name
}

# ============================================================================
# Connections
# ============================================================================

foreach entry $eco_connections {
    lassign $entry sink pin choices
    set source_net ""
    foreach choice $choices {
        lassign $choice kind object object_pin
        if {$kind eq "port"} {
            set source_net [[$block findBTerm $object] getNet]
            break
        }
        set driver [$block findInst [layout_name $object]]
        if {$driver eq "NULL"} {
            continue
        }
        set net [pin_net $driver $object_pin]
        if {$source_net eq ""} {
            set source_net $net
        }
        if {[llength [$net getITerms]] <= $clock_fanout} {
            set source_net $net
            break
        }
    }
    if {$source_net eq ""} {
        error "eco_patch: no driver of $sink/$pin is left in the layout: $choices"
    }
    set term [[find_inst $sink] findITerm $pin]
    set old_net [$term getNet]
    if {$old_net ne "NULL"} {
        $term disconnect
        lappend touched_nets [$old_net getName]
    }
    $term connect $source_net
    lappend touched_nets [$source_net getName]
}

# ============================================================================
# Scan, clock and removed registers
# ============================================================================

# Loads of a flip-flop output that carry the chain: scan inputs, and
# buffers that lead only to scan inputs or a scan output
proc chain_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        if {[[$term getMTerm] getName] eq "SCD"} {
            lappend loads $term
            continue
        }
        set inst [$term getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set sinks [expr {[llength [$output getITerms]] - 1}]
        set chain [llength [chain_loads $output]]
        set ports [llength [$output getBTerms]]
        if {$ports + $chain > 0 && $chain == $sinks} {
            lappend loads $term
        }
    }
    return $loads
}

# Leaf nets of a clock gate's tree, with their flip-flop count
proc clock_leaves {gate} {
    set leaves {}
    set queue [list [[[find_inst $gate] findITerm GCLK] getNet]]
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            set inst   [$term getInst]
            set master [[$inst getMaster] getName]
            if {[[$term getMTerm] getName] eq "CLK"} {
                incr sinks
            } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
        if {$sinks > 0} {
            lappend leaves [list $net $sinks]
        }
    }
    return $leaves
}

proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Chain file of the release, rewritten below
set chain_file [open $release_dir/scan_chains.txt]
set chains {}
set chain -1
foreach line [split [read $chain_file] "\n"] {
    if {[regexp {^chain (\d+)} $line -> chain]} {
        dict set chains $chain {}
    } elseif {[string trim $line] ne ""} {
        dict lappend chains $chain [string trim $line]
    }
}
close $chain_file

proc chain_replace {old new {after 0}} {
    global chains
    dict for {number members} $chains {
        set index [lsearch -exact $members $old]
        if {$index < 0} {
            continue
        }
        if {$after} {
            dict set chains $number [linsert $members [expr {$index + 1}] $new]
        } else {
            dict set chains $number [lreplace $members $index $index $new]
        }
        return
    }
    error "eco_patch: $old is in no chain"
}

set removed_cells {}
set scan_placement {}
foreach entry $eco_added_registers {
    lassign $entry name master gate
    set inst [find_inst $name]
    set gate [layout_name $gate]
    if {[dict exists $slots $gate]} {
        # Slot of the removed register: its scan input, output net, clock
        # leaf and scan enable
        set old [find_inst [dict get $slots $gate]]
        dict unset slots $gate
        foreach pin {SCD SCE CLK} {
            set net [[$old findITerm $pin] getNet]
            [$old findITerm $pin] disconnect
            [$inst findITerm $pin] connect $net
            lappend touched_nets [$net getName]
        }
        set output [[$old findITerm Q] getNet]
        [$old findITerm Q] disconnect
        set new_output [[$inst findITerm Q] getNet]
        if {$new_output ne "NULL"} {
            foreach term [$new_output getITerms] {
                if {$term ne [$inst findITerm Q]} {
                    $term disconnect
                    $term connect $output
                }
            }
            odb::dbNet_destroy $new_output
        }
        [$inst findITerm Q] connect $output
        lappend touched_nets [$output getName]
        $inst setLocation {*}[$old getLocation]
        $inst setPlacementStatus PLACED
        chain_replace [$old getName] [$inst getName]
        puts "eco_patch: $name takes the chain slot of [$old getName]"
        lappend removed_cells [$old getName]
        odb::dbInst_destroy $old
    } else {
        lappend scan_placement $inst $gate
    }
}
foreach name [dict values $slots] {
    error "eco_patch: removed register $name has no successor on its clock gate"
}

# ============================================================================
# Placement of new cells
# ============================================================================

# Each new cell starts at the mean of the placed cells next to it in the
# logic: the drivers of its inputs and the loads of its outputs. This is
# repeated so that cells joined only to new cells follow them.
proc new_cell_names {} {
    global eco_added_registers eco_gates
    set names {}
    foreach entry [concat $eco_added_registers $eco_gates] {
        lappend names [lindex $entry 0]
    }
    return $names
}

set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} {
        dict set placed [$inst getName] 1
    }
}
for {set round 0} {$round < 4} {incr round} {
    foreach name [new_cell_names] {
        set inst [find_inst $name]
        if {[dict exists $placed [$inst getName]]} {
            continue
        }
        set neighbours {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst || [$other isOutputSignal] == [$term isOutputSignal]} {
                    continue
                }
                lappend neighbours [$other getInst]
            }
        }
        set sum_x 0
        set sum_y 0
        set count 0
        foreach other $neighbours {
            if {![dict exists $placed [$other getName]]} {
                continue
            }
            lassign [$other getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        if {$count > 0} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
}
foreach name [new_cell_names] {
    if {![dict exists $placed [layout_name $name]]} {
        error "eco_patch: no placed neighbour for $name"
    }
}

detailed_placement
check_placement

# ============================================================================
# Chain and clock of the other new flip-flops
# ============================================================================

# Each takes the nearest leaf of its clock gate's tree with room for one
# more sink, and the scan enable of a flip-flop on that leaf. It joins the
# chain after the nearest flip-flop of the shortest chain of its clock, so
# that the chains stay balanced.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set source [$driver getInst]
        set input [$source findITerm A]
        if {$input eq "NULL"} {
            set input [$source findITerm CLK]
        }
        set net [$input getNet]
    }
    return ""
}

foreach {inst gate} $scan_placement {
    set best_leaf ""
    set neighbour ""
    foreach leaf [clock_leaves $gate] {
        lassign $leaf net sinks
        if {$sinks >= $clock_fanout} {
            continue
        }
        foreach term [$net getITerms] {
            set flop [$term getInst]
            if {[[$term getMTerm] getName] ne "CLK" || $flop eq $inst} {
                continue
            }
            set span [distance $flop $inst]
            if {$best_leaf eq "" || $span < $leaf_span} {
                set best_leaf $net
                set neighbour $flop
                set leaf_span $span
            }
        }
    }
    if {$best_leaf eq ""} {
        error "eco_patch: no leaf of gate $gate has room for [$inst getName]"
    }
    [$inst findITerm CLK] connect $best_leaf
    [$inst findITerm SCE] connect [[$neighbour findITerm SCE] getNet]

    set port [clock_port $inst]
    set shortest ""
    dict for {number members} $chains {
        set first [$block findInst [lindex $members 0]]
        if {[clock_port $first] ne $port} {
            continue
        }
        if {$shortest eq "" || [llength $members] < [llength [dict get $chains $shortest]]} {
            set shortest $number
        }
    }
    if {$shortest eq ""} {
        error "eco_patch: no chain on clock $port for [$inst getName]"
    }
    set best ""
    foreach member [dict get $chains $shortest] {
        set flop [$block findInst $member]
        set span [distance $flop $inst]
        if {$best eq "" || $span < $best_span} {
            set best $flop
            set best_span $span
        }
    }
    set output [[$best findITerm Q] getNet]
    set moved [chain_loads $output]
    if {[llength $moved] == 0} {
        error "eco_patch: no chain load found after [$best getName]"
    }
    set new_output [pin_net $inst Q]
    foreach term $moved {
        $term disconnect
        $term connect $new_output
    }
    [$inst findITerm SCD] connect $output
    foreach net [list $output $new_output $best_leaf [[$neighbour findITerm SCE] getNet]] {
        lappend touched_nets [$net getName]
    }
    chain_replace [$best getName] [$inst getName] 1
    puts "eco_patch: [$inst getName] joins chain $shortest after [$best getName], clock leaf [$best_leaf getName]"
}

# ============================================================================
# Cells left without a load
# ============================================================================

# A cell goes when none of its outputs has a load, until no such cell is
# left. Each pass looks the cells up by name, so that none is visited
# after its removal.
proc dead_cells {block} {
    set names {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
            continue
        }
        set outputs 0
        set loaded  0
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal]} {
                continue
            }
            incr outputs
            set net [$term getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                incr loaded
            }
        }
        if {$outputs > 0 && $loaded == 0} {
            lappend names [$inst getName]
        }
    }
    return $names
}

set swept {}
while {[llength [set names [dead_cells $block]]] > 0} {
    foreach name $names {
        set inst [$block findInst $name]
        puts "eco_patch: [$inst getName] ([[$inst getMaster] getName]) drives nothing and is removed"
        odb::dbInst_destroy $inst
        lappend swept $name
    }
}
set removed_cells [concat $removed_cells $swept]
puts "eco_patch: [llength $removed_cells] released cells removed: $removed_cells"

# ============================================================================
# Routes of the changed nets
# ============================================================================

# Nets that the sweep left without pins go too.
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

set rerouted {}
foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}
foreach name [new_cell_names] {
    foreach term [[find_inst $name] getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $rerouted [$net getName]] < 0} {
            lappend rerouted [$net getName]
        }
    }
}
global_route -end_incremental
global_connect

# ============================================================================
# Timing of the changed paths
# ============================================================================

# Repair may touch only the new cells and the nets whose pins changed, so
# every other cell and net is held while it runs.
proc changed_slack {pins delay} {
    set worst 1e9
    foreach path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1000 -sort_by_slack] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

estimate_parasitics -global_routing
set eco_pins {}
foreach name [new_cell_names] {
    lappend eco_pins {*}[get_pins -of_objects [get_cells [layout_name $name]]]
}
report_checks -path_delay max -through $eco_pins -group_path_count 5 -digits 3
report_checks -path_delay min -through $eco_pins -group_path_count 5 -digits 3
set late  [changed_slack $eco_pins max]
set early [changed_slack $eco_pins min]
puts [format "eco_patch: changed paths at global route, setup %.3f ns, hold %.3f ns" $late $early]

# New loads can take a released net over the kit's fanout limit, and a new
# gate can be too weak for its wire, so electrical repair always runs. Its
# buffers and sizes stay on the changed nets.
set held_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
        lappend held_cells [$inst getName]
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [lsearch -exact $rerouted [$net getName]] < 0} {
        lappend held_nets [$net getName]
    }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
global_route -start_incremental
repair_design
if {$late < 0 || $early < $hold_margin} {
    repair_timing -setup
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement
global_route -end_incremental
global_connect
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]

estimate_parasitics -global_routing
puts [format "eco_patch: changed paths after repair, setup %.3f ns, hold %.3f ns" \
    [changed_slack $eco_pins max] [changed_slack $eco_pins min]]
report_check_types -max_slew -max_capacitance -max_fanout -violators

filler_placement $fill_cells
global_connect
check_placement

# Antenna repair only where the new routes need it, since each round
# reroutes the nets it touches.
file mkdir $eco_dir/reports
detailed_route -output_drc $eco_dir/reports/eco_drc.rpt -verbose 1
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $eco_dir/reports/antenna_eco.rpt]
    puts "eco_patch: antenna round $round, $violations nets over the ratio"
    if {$violations == 0} {
        break
    }
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    global_connect
    detailed_route -output_drc $eco_dir/reports/eco_drc.rpt -verbose 1
}

# ============================================================================
# Records and database
# ============================================================================

foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

set record [open $eco_dir/eco_cells.txt w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $released [$inst getName]] && ![$master isFiller] && ![$master isBlock]} {
        puts $record "added    [$inst getName] [$master getName]"
    }
}
foreach name $removed_cells {
    puts $record "removed  $name"
}
foreach name [lsort -unique $rerouted] {
    puts $record "rerouted $name"
}
close $record

set chain_out [open $eco_dir/scan_chains.txt w]
dict for {number members} $chains {
    puts $chain_out "chain $number length [llength $members]"
    foreach member $members {
        puts $chain_out "  $member"
    }
}
close $chain_out

write_db  $eco_dir/final.odb
write_def $eco_dir/final.def
