# ============================================================================
# check_floorplan.tcl
# Floorplan, pin, layer, scan and supply targets of a DEF
# ============================================================================

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
set legal [expr {$stage ni {stitched spared}}]
set failures 0

proc result {name passed detail} {
    global failures
    if {$passed} {
        puts [format "PASS  %-20s %s" $name $detail]
    } else {
        puts [format "FAIL  %-20s %s" $name $detail]
        incr failures
    }
}

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

# ============================================================================
# Targets
# ============================================================================

set target_utilization  52.0
set utilization_band    3.0
set target_aspect       4.0
set target_halo         10.0
set top_signal_layer    Metal5
set top_supply_layer    TopMetal1
set chain_clocks        [concat [lrepeat $clk_chains clk] [lrepeat $hclk_chains hclk]]

# The locked limits name the layer bounds too, and the flow's settings must
# follow both.
set limits_file [open signoff/$design.limits.toml]
set limits [read $limits_file]
close $limits_file
regexp {\ntop_layer\s*=\s*"([^"]+)"}        $limits -> limit_signal_layer
regexp {\ntop_supply_layer\s*=\s*"([^"]+)"} $limits -> limit_supply_layer
result limits_layers [expr {$limit_signal_layer eq $top_signal_layer && $limit_supply_layer eq $top_supply_layer}] \
    "limits give $limit_signal_layer and $limit_supply_layer"
result setting_layers [expr {[lindex [split $signal_layers -] end] eq $top_signal_layer && $strap_layer eq $top_supply_layer}] \
    "flow routes $signal_layers, straps on $strap_layer"
result setting_outline [expr {abs(100.0 * $utilization - $target_utilization) < 0.01 && $aspect == $target_aspect && $sram_halo >= $target_halo}] \
    "flow aims at [expr {100.0 * $utilization}] %, $aspect:1, halo $sram_halo um"

# ============================================================================
# Outline and utilization
# ============================================================================

set core        [$block getCoreArea]
set core_llx    [microns [$core xMin]]
set core_lly    [microns [$core yMin]]
set core_urx    [microns [$core xMax]]
set core_ury    [microns [$core yMax]]
set core_width  [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
set die         [$block getDieArea]
set die_width   [microns [expr {[$die xMax] - [$die xMin]}]]
set die_height  [microns [expr {[$die yMax] - [$die yMin]}]]
result aspect [expr {abs($die_width / $die_height - $target_aspect) < 0.001 * $target_aspect}] \
    [format "die %.2f x %.2f um, %.3f:1" $die_width $die_height [expr {$die_width / $die_height}]]

# The outline frozen at RTL freeze, in rows of 3.78 um and sites of 0.48 um
set frozen_width  [expr {$frozen_sites * 0.48}]
set frozen_height [expr {$frozen_rows * 3.78}]
result frozen_outline [expr {abs($core_width - $frozen_width) < 0.01 && abs($core_height - $frozen_height) < 0.01}] \
    [format "core %.2f x %.2f um, frozen %.2f x %.2f um" $core_width $core_height $frozen_width $frozen_height]

# The frozen instance area fills the core to the starting utilization.
set frozen_utilization [expr {100.0 * $frozen_area / ($core_width * $core_height)}]
result frozen_utilization [expr {abs($frozen_utilization - $target_utilization) < 0.1}] \
    [format "%.2f %% of the core, target %.0f %%" $frozen_utilization $target_utilization]

set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq $sram} {
        lappend srams $inst
    }
}
# The target holds for the first placement, before the tree and repairs.
if {$stage in {stitched spared placed}} {
    set measured [expr {100.0 * $cell_area / ($core_width * $core_height)}]
    result utilization [expr {abs($measured - $target_utilization) <= $utilization_band}] \
        [format "%.1f %% of the core, target %.0f %% within %.0f" $measured $target_utilization $utilization_band]
}

# ============================================================================
# SRAM rows
# ============================================================================

# North row in R0 flush with the core top, south row in MX flush with the
# core bottom, the queue SRAM in R0 between them and east of centre. A
# seventh slice SRAM sits on the queue SRAM in MX, back to back with it.
set center_x [expr {($core_llx + $core_urx) / 2}]
set queue_box {}
foreach inst $srams {
    if {[string match -nocase *queue* [$inst getName]]} {
        set queue_box [$inst getBBox]
    }
}
set north {}
set south {}
set spine {}
foreach inst $srams {
    set box [$inst getBBox]
    set name [$inst getName]
    set orient [$inst getOrient]
    set llx [microns [$box xMin]]
    set lly [microns [$box yMin]]
    set urx [microns [$box xMax]]
    set ury [microns [$box yMax]]
    set inside [expr {$llx >= $core_llx && $urx <= $core_urx && $lly >= $core_lly && $ury <= $core_ury}]
    set on_grid [expr {[$box xMin] % [expr {int(0.48 * $dbu)}] == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    if {[string match -nocase *queue* $name]} {
        set good [expr {$orient eq "R0" && $llx > $center_x && $lly > $core_lly + 200 && $ury < $core_ury - 200}]
        lappend spine $name
    } elseif {$queue_box ne "" && [$box xMin] == [$queue_box xMin] &&
              [$box yMin] - [$queue_box yMax] >= 2 * $target_halo * $dbu &&
              [$box yMin] - [$queue_box yMax] < (2 * $target_halo + 3.78) * $dbu} {
        set good [expr {$orient eq "MX" && $ury < $core_ury - 200}]
        lappend spine $name
    } elseif {abs($ury - $core_ury) < 0.01} {
        set good [expr {$orient eq "R0"}]
        lappend north $name
    } elseif {abs($lly - $core_lly) < 0.01} {
        set good [expr {$orient eq "MX"}]
        lappend south $name
    } else {
        set good 0
    }
    result "sram_place" [expr {$good && $inside && $on_grid && $fixed}] \
        [format "%s %s at (%.2f %.2f)" $name $orient $llx $lly]
}
set north_order [lmap name [lsort $north] { regexp -inline {\d+} $name }]
set south_order [lmap name [lsort $south] { regexp -inline {\d+} $name }]
set spine_order {}
foreach name [lsort $spine] {
    if {![string match -nocase *queue* $name]} {
        lappend spine_order [regexp -inline {\d+} $name]
    }
}
set slices [expr {[llength $srams] - 1}]
set spine_wanted [expr {$slices > 6 ? [list 6] : {}}]
result sram_rows [expr {$north_order eq {0 1 2} && $south_order eq {3 4 5} && $spine_order eq $spine_wanted &&
                        [llength $spine] == 1 + [llength $spine_wanted]}] \
    "north h$north_order, south h$south_order, spine [llength $spine] with slices {$spine_order}, $slices slices"

set overlaps 0
foreach first $srams {
    foreach second $srams {
        set a [$first getBBox]
        set b [$second getBBox]
        if {$first ne $second && [$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] &&
            [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]} {
            incr overlaps
        }
    }
}
result sram_overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# ============================================================================
# Keep-outs
# ============================================================================

# Rows keep out of every halo. Cells are held to it only once they are
# legal, because global placement lets them overlap anything.
set halo [expr {int($target_halo * $dbu) - 1}]
proc near_sram {box} {
    global srams halo
    set count 0
    foreach macro $srams {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr count
        }
    }
    return $count
}

set row_intruders 0
foreach row [$block getRows] {
    incr row_intruders [near_sram [$row getBBox]]
}
result keep_out_rows [expr {$row_intruders == 0}] "$row_intruders rows within $target_halo um of an SRAM"

if {$legal} {
    set intruders 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            incr intruders [near_sram [$inst getBBox]]
        }
    }
    result keep_out_cells [expr {$intruders == 0}] "$intruders cells within $target_halo um of an SRAM"
}

# ============================================================================
# Pins
# ============================================================================

set misplaced {}
foreach port [$block getBTerms] {
    set name [$port getName]
    set signal [expr {[$port getSigType] ni {POWER GROUND}}]
    foreach pin [$port getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            set x [microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
            set y [microns [expr {([$shape yMin] + [$shape yMax]) / 2}]]
            if {!$signal} {
                if {$layer ne $top_supply_layer} {
                    lappend misplaced "$name on $layer"
                }
                continue
            }
            set die [$block getDieArea]
            if {[string match s_axis_* $name]} {
                set good [expr {abs($y - [microns [$die yMax]]) < 1.0}]
            } elseif {[string match m_axis_* $name] || $name eq "det_flag"} {
                set good [expr {abs($y - [microns [$die yMin]]) < 1.0}]
            } else {
                set good [expr {abs($x - [microns [$die xMin]]) < 1.0}]
            }
            if {!$good || $layer ni {Metal2 Metal3 Metal4 Metal5}} {
                lappend misplaced "$name on $layer at ([format %.1f $x] [format %.1f $y])"
            }
        }
    }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] pins off their edge or layer [lrange $misplaced 0 4]"

# Sample pins between h0 and h1, descriptor pins between h4 and h5
proc gap_of {first second} {
    global block
    list [microns [[[$block findInst $first] getBBox] xMax]] [microns [[[$block findInst $second] getBBox] xMin]]
}
set north_names [lsort $north]
set south_names [lsort $south]
lassign [gap_of [lindex $north_names 0] [lindex $north_names 1]] north_from north_to
lassign [gap_of [lindex $south_names 1] [lindex $south_names 2]] south_from south_to
set outside 0
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[string match s_axis_* $name]} {
        lassign [list $north_from $north_to] from to
    } elseif {[string match m_axis_* $name] || $name eq "det_flag"} {
        lassign [list $south_from $south_to] from to
    } else {
        continue
    }
    foreach pin [$port getBPins] {
        set x [microns [[$pin getBBox] xCenter]]
        if {$x < $from || $x > $to} {
            incr outside
        }
    }
}
result pin_gaps [expr {$outside == 0}] "$outside stream pins outside their SRAM gap"

# A slice SRAM in the spine keeps clear of the sample pins' gap.
set blocking {}
foreach name $spine {
    set box [[$block findInst $name] getBBox]
    if {[microns [$box xMax]] > $north_from && [microns [$box xMin]] < $north_to} {
        lappend blocking $name
    }
}
result sample_gap_clear [expr {[llength $blocking] == 0}] \
    "[llength $blocking] spine SRAMs below the sample gap [format {%.1f to %.1f um} $north_from $north_to] $blocking"

# ============================================================================
# Routing layers
# ============================================================================

set top_routing [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
set high_shapes 0
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
                incr high_shapes
            }
        }
    }
}

# Signal wires are read from the DEF's NETS section, because the database's
# wire shapes cannot be walked from Tcl.
set tech [ord::get_db_tech]
set def_file [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $def_file line] >= 0} {
    if {[string match "NETS *" $line]} {
        set in_nets 1
    } elseif {[string match "END NETS*" $line]} {
        break
    } elseif {$in_nets && [regexp {(?:ROUTED|NEW) (\S+)} $line -> layer_name]} {
        if {[[$tech findLayer $layer_name] getRoutingLevel] > $top_routing} {
            incr high_shapes
        }
    }
}
close $def_file
result layers [expr {$high_shapes == 0}] "$high_shapes shapes above their layer bound"

# ============================================================================
# Supplies
# ============================================================================

# Every supply pin, the SRAMs' VDD!, VDDARRAY! and VSS! included, must sit on
# the net of its kind.
set supply_pins 0
set unhooked {}
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        switch [[$pin getMTerm] getSigType] {
            POWER   { set want VDD }
            GROUND  { set want VSS }
            default { continue }
        }
        incr supply_pins
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getName] ne $want} {
            lappend unhooked "[$inst getName]/[[$pin getMTerm] getName]"
        }
    }
}
result supply_pins [expr {[llength $unhooked] == 0}] \
    "[llength $unhooked] of $supply_pins supply pins off VDD and VSS [lrange $unhooked 0 4]"

# Before legalization the cells stand off their rails, so only the grid's
# own shapes are traced then.
set grid_options [expr {$legal ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    set traced [expr {![catch {check_power_grid -net $net {*}$grid_options} connected] && $connected == 1}]
    result "grid_$net" $traced "check_power_grid $grid_options"
}

# ============================================================================
# Scan chains
# ============================================================================

source flow/clock_source.tcl

# Spare flip-flops stay out of the chains until a change wires them in.
set scan_masters [dict values $scan_twins]
set all_flops   0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    } elseif {[string match ${spare_prefix}* [$inst getName]]} {
        incr spare_flops
    } else {
        incr all_flops
    }
}

# Each chain is read backward from its scan_out port, from each scan data
# pin to the flip-flop that feeds it.
set lengths {}
set covered 0
for {set number 0} {$number < [llength $chain_clocks]} {incr number} {
    set clock [lindex $chain_clocks $number]
    set out_port [$block findBTerm "scan_out\[$number\]"]
    set in_port  "scan_in\[$number\]"
    set problems {}
    set length 0
    set net [$out_port getNet]
    set current [driver_of $net]
    while {$current ne "" && [[[$current getInst] getMaster] getName] ni $scan_masters} {
        set current [driver_of [[[$current getInst] findITerm A] getNet]]
    }
    set last ""
    while {$current ne ""} {
        set flop [$current getInst]
        if {$last eq ""} {
            set last $flop
        }
        incr length
        lassign [source_of [$flop findITerm CLK]] kind flop_clock
        if {$flop_clock ne $clock} {
            lappend problems "[$flop getName] on $flop_clock"
        }
        lassign [source_of [$flop findITerm SCE]] kind enable
        if {$enable ne "scan_en"} {
            lappend problems "[$flop getName] shift enable from $enable"
        }
        lassign [source_of [$flop findITerm SCD]] kind previous
        if {$kind eq "port"} {
            if {$previous ne $in_port} {
                lappend problems "starts at $previous"
            }
            break
        }
        if {$kind ne "inst" || [[$previous getMaster] getName] ni $scan_masters} {
            lappend problems "[$flop getName] shifts from no flip-flop"
            break
        }
        set current [$previous findITerm Q]
        if {$length > $all_flops} {
            lappend problems "loop"
            break
        }
    }

    # The last flip-flop is no synchronizer's first stage.
    if {$last ne "" && [is_first_stage $last $clock]} {
        lappend problems "ends on a first stage"
    }
    lappend lengths $length
    incr covered $length
    result "chain_$number" [expr {[llength $problems] == 0 && $length > 0}] \
        "$length flip-flops on $clock [lrange $problems 0 3]"
}

set clk_lengths [lrange $lengths 0 end-1]
set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
result chain_balance [expr {$spread <= 1}] "clk chains differ by $spread"
result chain_cover [expr {$covered == $all_flops}] \
    "$covered of $all_flops flip-flops in chains, $spare_flops spare flip-flops outside"

# Every clock gate shifts with scan_en, and scan_en is buffered.
set open_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lassign [source_of [$inst findITerm SCE]] kind enable
        if {$enable ne "scan_en"} {
            incr open_gates
        }
    }
}
result gate_test_enable [expr {$open_gates == 0}] "$open_gates clock gates without scan_en"
set port_fanout [llength [[[$block findBTerm scan_en] getNet] getITerms]]
result scan_en_tree [expr {$port_fanout <= 8}] "scan_en port drives $port_fanout pins"

# ============================================================================
# Spare cells
# ============================================================================

# Spares come in at their own stage after scan stitching, each input held by
# a tie cell or, on a flip-flop's clock pin, by a clock gate.
set spare_cells  0
set groups_seen  {}
set floating     {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ${spare_prefix}* $name]} {
        continue
    }
    incr spare_cells
    dict incr groups_seen [lindex [split [string range $name [string length $spare_prefix] end] _] 0]
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] eq "NULL"} {
            lappend floating "$name/[[$pin getMTerm] getName]"
        }
    }
}
set spares_wanted [expr {$stage eq "stitched" ? 0 : $spare_groups * $spare_group_size}]
result spare_cells [expr {$spare_cells == $spares_wanted}] \
    "$spare_cells spare cells in [dict size $groups_seen] groups, $spares_wanted configured"
result spare_inputs [expr {[llength $floating] == 0}] \
    "[llength $floating] spare inputs open [lrange $floating 0 4]"

# ============================================================================
# Cells that drive nothing
# ============================================================================

# Fill, tap and antenna cells have no output, and spare cells drive nothing
# until a change wires them in. Every other cell must drive a pin or a port
# from each of its outputs.
set idle_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
        continue
    }
    if {[string match ${spare_prefix}* [$inst getName]]} {
        continue
    }
    set outputs 0
    set loaded 0
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal]} {
            continue
        }
        incr outputs
        set net [$pin getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            incr loaded
        }
    }
    if {$outputs > 0 && $loaded == 0} {
        lappend idle_cells "[$inst getName] ([$master getName])"
    }
}
result idle_cells [expr {[llength $idle_cells] == 0}] \
    "[llength $idle_cells] cells drive nothing [lrange $idle_cells 0 9]"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
