# ============================================================================
# floorplan.tcl
# Outline, SRAM rows, halos and pins
# ============================================================================

source flow/settings.tcl
source flow/read_views.tcl

read_verilog $build_dir/synth/$design.v
link_design $design
set SIGNOFF_MODE func
read_sdc flow/constraints/acq_bank.sdc
source $platform/setRC.tcl

# ============================================================================
# Frozen outline
# ============================================================================

# Flip-flops count at the area of their scan twins, which replace them
# before placement.
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set instance_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set site_width  0.48
set row_height  3.78
set rows        $frozen_rows
set sites       $frozen_sites
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set core_llx    $margin_x
set core_lly    $margin_y
set core_urx    [expr {$core_llx + $core_width}]
set core_ury    [expr {$core_lly + $core_height}]
puts [format "outline: instances %.0f um2, core %.2f x %.2f um, %d rows, %.1f%% filled" \
    $instance_area $core_width $core_height $rows [expr {100.0 * $instance_area / $core_width / $core_height}]]

initialize_floorplan -site $site \
    -die_area  [list 0 0 [expr {$core_urx + $margin_x}] [expr {$core_ury + $margin_y}]] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source flow/tracks.tcl

# ============================================================================
# SRAM rows
# ============================================================================

# Slice SRAMs are told apart by the hypothesis index in their instance name,
# and the queue SRAM by its name.
set slice_srams {}
set queue_sram  ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} {
        continue
    }
    set name [$inst getName]
    if {[string match -nocase *queue* $name]} {
        set queue_sram $name
    } elseif {[regexp {\[(\d+)} $name -> index]} {
        dict set slice_srams $index $name
    } else {
        error "floorplan: SRAM $name is neither a slice nor the queue"
    }
}
set slices [dict size $slice_srams]
if {$queue_sram eq "" || $slices ni {6 7}} {
    error "floorplan: expected six or seven slice SRAMs and one queue SRAM, found $slices and '$queue_sram'"
}

set sram_master [$db findMaster $sram]
set sram_width  [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set sram_gap    [expr {($core_width - 3 * $sram_width) / 2}]
if {$sram_gap < 2 * $sram_halo} {
    error "floorplan: core of $core_width um cannot hold three SRAMs in a row"
}

proc snap {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

set north_y [expr {$core_ury - $sram_height}]
set south_y $core_lly
set column_x {}
foreach column {0 1 2} {
    lappend column_x [snap [expr {$core_llx + $column * ($sram_width + $sram_gap)}] $site_width]
}

# North row h0 to h2 with pins facing south, south row h3 to h5 flipped so
# that their pins face north, both toward the spine
foreach {index column} {0 0  1 1  2 2} {
    place_macro -macro_name [dict get $slice_srams $index] \
        -location [list [lindex $column_x $column] $north_y] -orientation R0 -exact
}
foreach {index column} {3 0  4 1  5 2} {
    place_macro -macro_name [dict get $slice_srams $index] \
        -location [list [lindex $column_x $column] $south_y] -orientation MX -exact
}

set queue_x [snap [expr {$core_llx + (0.5 + $queue_offset) * $core_width}] $site_width]
if {$slices == 6} {
    set queue_y [snap [expr {$core_lly + ($core_height - $sram_height) / 2}] $row_height]
    place_macro -macro_name $queue_sram -location [list $queue_x $queue_y] -orientation R0 -exact
} else {
    # A row of four SRAMs does not fit the core, so h6 sits in the spine on
    # the queue SRAM, back to back with it and flipped, so that its pins and
    # tree band face north and the queue's face south to the estimator. The
    # pair is centred on the core, clear of the sample pins' gap.
    set pair_y  [expr {$core_lly + $core_height / 2}]
    set queue_y [snap [expr {$pair_y - $sram_halo - $sram_height}] $row_height]
    set upper_y [expr {$queue_y + $sram_height + 2 * $sram_halo}]
    set upper_y [expr {ceil($upper_y / $row_height - 1e-6) * $row_height}]
    place_macro -macro_name $queue_sram -location [list $queue_x $queue_y] -orientation R0 -exact
    place_macro -macro_name [dict get $slice_srams 6] -location [list $queue_x $upper_y] -orientation MX -exact

    # Routes between h6's slice and the units south of the pair turn round
    # its west end, where the cells packed at the placer's density left
    # gcell edges over capacity (run 42), so fewer cells stand there.
    lassign $pair_end_reach reach_x reach_y
    set pair_west [expr {$queue_x - $sram_halo}]
    set pair_south [expr {$queue_y - $sram_halo}]
    set pair_north [expr {$upper_y + $sram_height + $sram_halo}]
    create_blockage -region [list [expr {$pair_west - $reach_x}] [expr {$pair_south - $reach_y}] \
        $pair_west [expr {$pair_north + $reach_y}]] -max_density $pair_end_density
    foreach {lower upper} [list [expr {$pair_south - $reach_y}] $pair_south $pair_north [expr {$pair_north + $reach_y}]] {
        create_blockage -region [list $pair_west $lower [expr {$pair_west + $reach_x}] $upper] -max_density $pair_end_density
    }
}

cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# ============================================================================
# Pins
# ============================================================================

# Every signal pin stands where release 2.0 put it, so that the chip takes
# either grade without a floorplan change. The table holds the sample pins in
# the north gap west of centre, the descriptor pins in the south gap east of
# centre and all other pins on the west edge.
set pin_file  [open $pin_table]
set pin_names {}
foreach line [split [read $pin_file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    lappend pin_names $name
}
close $pin_file

foreach port [get_ports *] {
    if {[get_full_name $port] ni $pin_names} {
        error "floorplan: port [get_full_name $port] has no position in $pin_table"
    }
}

write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
