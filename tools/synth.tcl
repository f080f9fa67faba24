# ============================================================================
# synth.tcl
# Synthesis of a block at the slow corner
# ============================================================================

set out_dir   [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram      RM_IHPSG13_1P_64x64_c2_bm_bist
set top       acq_bank
if {[info exists ::env(SYNTH_TOP)]} {
    set top $::env(SYNTH_TOP)
}

set_thread_count 8

# ============================================================================
# Libraries
# ============================================================================

# Without the technology LEF the library's wire load model applies, which
# roughly doubles the netlist.
read_lef -tech    $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $platform/lef/$sram.lef

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib

# Scan flip-flops come in at the layout's scan swap. Latches, the gate
# without a test enable, delay cells, three-state drivers and the cells that
# the platform bars stay out of synthesis.
set_dont_use {
    sg13g2_sdf*
    sg13g2_dlh* sg13g2_dll*
    sg13g2_lgcp_1
    sg13g2_dfrbp_2
    sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dlygate*
    sg13g2_antennanp
}

# ============================================================================
# Design
# ============================================================================

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The census keeps every module apart, so that cells can be counted by unit.
if {[info exists census]} {
    set_keep_hierarchy -all
}

read_rtl -top $top $rtl_files
link_design $top

set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff flow/constraints/acq_bank.sdc

# ============================================================================
# Clock gating
# ============================================================================

set_clock_gating -cells sg13g2_slgcp_1

# ============================================================================
# Build
# ============================================================================

file mkdir $out_dir
if {[info exists census]} {
    synthesize
} else {
    synthesize -stages $out_dir/stages
    write_hints $out_dir/hints
}
write_netlist $out_dir/$top.v
report_results

# ============================================================================
# Cell report
# ============================================================================

set sram_cells [get_cells -filter "ref_name == $sram" *]
set flops      {}
foreach cell [all_registers -edge_triggered -cells] {
    if {![get_property $cell is_macro]} {
        lappend flops $cell
    }
}
set gates      [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
set cells      [get_cells *]
set area       0.0
set macro_area 0.0
set passive    0
foreach cell $cells {
    set area [expr {$area + [get_property $cell area]}]
    set name [get_property $cell ref_name]
    if {$name eq $sram} {
        set macro_area [expr {$macro_area + [get_property $cell area]}]
    }
    if {[string match sg13g2_buf_* $name] || [string match sg13g2_tie* $name]} {
        incr passive
    }
}

set gated 0
foreach gate $gates {
    set clock_net [get_nets -of_objects [get_pins -of_objects $gate -filter "name == GCLK"]]
    foreach pin [get_pins -of_objects $clock_net -filter "is_register_clock == true"] {
        if {[lsearch -exact $flops [$pin instance]] >= 0} {
            incr gated
        }
    }
}

set synth_cells [expr {[llength $cells] - [llength $sram_cells]}]
set report [open $out_dir/$top.cells.rpt w]
puts $report [format "%-16s %12d"   synth_cells    $synth_cells]
puts $report [format "%-16s %12d"   logic_cells    [expr {$synth_cells - $passive}]]
puts $report [format "%-16s %12d"   macros         [llength $sram_cells]]
puts $report [format "%-16s %12.1f" area_um2       $area]
puts $report [format "%-16s %12.1f" cell_area_um2  [expr {$area - $macro_area}]]
puts $report [format "%-16s %12.1f" macro_area_um2 $macro_area]
puts $report [format "%-16s %12d"   flip_flops     [llength $flops]]
puts $report [format "%-16s %12d"   clock_gates    [llength $gates]]
puts $report [format "%-16s %12d"   gated_flops    $gated]
puts $report [format "%-16s %12.1f" gated_pct      [expr {100.0 * $gated / max(1, [llength $flops])}]]
close $report
