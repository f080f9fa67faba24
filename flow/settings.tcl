# ============================================================================
# settings.tcl
# Kit views and layout settings by stage
# ============================================================================

set design     acq_bank
if {[info exists ::env(FLOW_DESIGN)]} {
    set design $::env(FLOW_DESIGN)
}
set build_dir  build/$design
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir $::env(BUILD_DIR)
}
set sram       RM_IHPSG13_1P_64x64_c2_bm_bist

# Sign-off reads the flow platform's views of the kit, whose via rules
# differ from the kit's own LEF, so the layout uses the same ones.
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef   $platform/lef/sg13g2_tech.lef
set cell_lef   $platform/lef/sg13g2_stdcell.lef
set sram_lef   $platform/lef/$sram.lef
set slow_libs  [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                     $platform/lib/${sram}_slow_1p08V_125C.lib]
set fast_libs  [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                     $platform/lib/${sram}_fast_1p32V_m55C.lib]

# ============================================================================
# Floorplan
# ============================================================================

set utilization    0.52
set aspect         4.0

# Each design's outline, from its instances at 52% in a 4:1 die of whole
# rows of 3.78 um and sites of 0.48 um inside the insets below
# (scripts/outline.py, held to this table by make outline-table), and the
# table of its signal pins. acq_bank's was frozen at release 2.0's RTL freeze
# and acq_bank_h7's at its own, from its first synthesis. acq_bank_h7's pins
# are release 2.0's, scaled to its die.
#   design        instances (um2)  rows  sites  pins
set outlines {
    acq_bank      {1043027          183   6037   flow/pins.txt}
    acq_bank_h7   {1158469          193   6353   flow/pins_acq_bank_h7.txt}
}
if {![dict exists $outlines $design]} {
    error "settings: no outline for $design"
}
lassign [dict get $outlines $design] frozen_area frozen_rows frozen_sites pin_table
set margin_x       26.40
set margin_y       22.68
set site           CoreSite
set sram_halo      10.0
set queue_offset   0.10

# Cell density held at the west end of the pair of SRAMs in the spine, in
# percent, and the reach of that area west of the pair and above and below it
set pair_end_density  45
set pair_end_reach    {120.0 40.0}

# ============================================================================
# Power grid
# ============================================================================

set rail_width     0.44
set stripe_layer   Metal5
set stripe_width   2.0
set stripe_pitch   10.0
set stripe_offset  2.0
set strap_layer    TopMetal1
set strap_width    2.2
set strap_pitch    75.6
set strap_offset   13.6

# ============================================================================
# Placement and scan
# ============================================================================

# Metal1 holds the rails and the cells' pins, so signal wires start on Metal2.
set signal_layers  Metal2-Metal5
set place_density  0.60
set clk_chains     7
set hclk_chains    1

# Widest run in um (half-perimeter) of one clock gate's flip-flops on a chain
set scan_piece_reach  100

# Flip-flops and their scan twins, also used to size the outline
set scan_twins {
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
}

# Inputs that reach a synchronizer's first stage without a clock
set async_inputs {rst_n}

# Spare cells for metal-only changes in spare_groups groups, one beside each
# filter slice and the rest along the spine, each group with one tie cell
set spare_prefix         spare_
set spare_slice_pattern  {^g_slice\\\[(\d+)\\\]\.u_slice\.}
set spare_groups         8
set spare_tie            sg13g2_tielo
set spare_group {
    sg13g2_nand2_1    3
    sg13g2_nor2_1     3
    sg13g2_a21oi_1    1
    sg13g2_o21ai_1    1
    sg13g2_xor2_1     1
    sg13g2_mux2_1     1
    sg13g2_inv_2      3
    sg13g2_buf_2      3
    sg13g2_sdfrbpq_1  2
}
set spare_group_size     [expr {1 + [tcl::mathop::+ {*}[dict values $spare_group]]}]

# Width in um of the rows in which a group is laid out around its site
set spare_row_width      40.0

# ============================================================================
# Clock tree and repair
# ============================================================================

# Structure of clk: balanced (one tree from the port) or trunk (an
# inverter trunk along the spine with taps above the balanced subtrees)
set clock_structure  trunk
set clock_fanout     8
set clock_skew       0.15
set tap_buffer       sg13g2_buf_8
set tap_inverter     sg13g2_inv_8
set trunk_cell       sg13g2_inv_16
set trunk_spacing    400
set tap_reach        300
set tap_rounds       30
set tap_tolerance    0.05

# Where a tap stands: at its group's centroid, so that the trunk node drives
# the spur to the group, or on the trunk, so that the node drives only the
# tap's input and the tap drives the spur. acq_bank's released layouts keep
# the first.
set tap_sites        {acq_bank centroid  acq_bank_h7 trunk}
set tap_site         [dict get $tap_sites $design]

# Whether the trunk forks round SRAMs that stand on the middle band
set trunk_fork_by    {acq_bank 0  acq_bank_h7 1}
set trunk_forks      [dict get $trunk_fork_by $design]
set slice_gate_pattern {^g_slice\\\[\d+\\\]\.u_slice\.u_root_gate\.}

# Hold slack that every repair keeps. With the kit's via resistance the flow's
# routed hold agrees with sign-off's within 11 ps at the fast corner (run 32).
set hold_margin      0.03

# Options of the router's own for its hold repair, from the tool include
set hold_repair_options {}
if {[info exists ::env(HOLD_REPAIR_OPTIONS)]} {
    set hold_repair_options $::env(HOLD_REPAIR_OPTIONS)
}

# The SRAM data pins need up to 0.41 ns of hold at the fast corner, where
# the trees are 2.4 times quicker and the derates take their share, so that
# a slow-corner lead of 0.8 ns leaves only 0.25 ns there. The SRAM taps give
# up their pad cells for a larger lead, and the registers keep their aim.
set sram_lead        1.1

# Pad cells of the trunk taps, largest first, each with about the delay in ns
# that it adds at the slow corner into a light load
set pad_cells {
    sg13g2_dlygate4sd3_1  0.65
    sg13g2_dlygate4sd1_1  0.28
    sg13g2_buf_1          0.09
}

# ============================================================================
# Routing
# ============================================================================

# Detailed routing time is mostly spent on a crowded Metal2, so the global
# router leaves more of it free than of the layers above.
set route_adjustments {
    Metal2  0.65
    Metal3  0.50
    Metal4  0.15
    Metal5  0.15
}
set antenna_diode   sg13g2_antennanp
set antenna_margin  10
set fill_cells      {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ============================================================================
# Extraction
# ============================================================================

set rcx_rules          $platform/rcx_patterns.rules
set capacitance_scale  {slow 1.12 fast 0.88}

# The platform's RC file gives the vias a tenth of the kit's resistance, which
# made the flow's routed hold up to 67 ps more optimistic than sign-off's,
# mostly in the clock trunk. Stages on routes set the kit's values back, in ohms.
set via_resistance {
    Via1     20.0
    Via2     20.0
    Via3     20.0
    Via4     20.0
    TopVia1   4.0
    TopVia2   2.2
}
