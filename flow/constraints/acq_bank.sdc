# ============================================================================
# acq_bank.sdc
# Clocks, crossings and port budgets for func and shift
# ============================================================================

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "acq_bank.sdc: unknown mode '$mode'"
}

# ============================================================================
# Compute clock clk
# ============================================================================

# The compute clock runs at 160 MHz (6.25 ns) or 136 MHz (7.35 ns), and
# every reader names its grade by CLK_PERIOD. The crossing bounds follow it.
if {[info exists ::CLK_PERIOD]} {
    set clk_func_period $::CLK_PERIOD
} elseif {[info exists ::env(CLK_PERIOD)]} {
    set clk_func_period $::env(CLK_PERIOD)
} else {
    error "acq_bank.sdc: CLK_PERIOD names no grade"
}
if {$clk_func_period ni {6.25 7.35}} {
    error "acq_bank.sdc: no grade at $clk_func_period ns"
}
if {$mode eq "func"} {
    set clk_period $clk_func_period
} else {
    set clk_period 40.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ============================================================================
# Fabric clock hclk
# ============================================================================

if {$mode eq "func"} {
    set hclk_period 15.15
} else {
    set hclk_period 40.0
}
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.45 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ============================================================================
# Crossings between clk and hclk
# ============================================================================

# The two clocks are asynchronous, and every crossing goes through a two-stage
# synchronizer or a qualified handshake. Each direction is bounded to one clk
# period so the handshake latency holds, and hold has no meaning across them.
set_max_delay $clk_func_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay $clk_func_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# ============================================================================
# Scan enable
# ============================================================================

# Functional mode holds scan_en low so that capture paths are timed through
# the flip-flops' data pins and the clock gates stay under their enables.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Drivers and loads
# ============================================================================

set input_ports  [all_inputs]
set output_ports [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $input_ports
set_load         0.010                         $output_ports

source /opt/signoff/sdc.tcl
set on_clk  [at_mean_arrival clk]
set on_hclk [at_mean_arrival hclk]

# ============================================================================
# Sample port (clk)
# ============================================================================

set_input_delay  {*}$on_clk -max 3.3 [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay  {*}$on_clk -min 0.0 [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_output_delay {*}$on_clk -max 3.3 [get_ports s_axis_tready]
set_output_delay {*}$on_clk -min 0.0 [get_ports s_axis_tready]

# ============================================================================
# Descriptor port and detection flag (clk)
# ============================================================================

set_input_delay  {*}$on_clk -max 2.9 [get_ports m_axis_tready]
set_input_delay  {*}$on_clk -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$on_clk -max 2.9 [get_ports {m_axis_tdata[*] m_axis_tvalid det_flag}]
set_output_delay {*}$on_clk -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tvalid det_flag}]

# ============================================================================
# AHB-Lite slave (hclk)
# ============================================================================

set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite
                           ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay  {*}$on_hclk -max 7.5 $ahb_inputs
set_input_delay  {*}$on_hclk -min 0.0 $ahb_inputs
set_output_delay {*}$on_hclk -max 7.5 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$on_hclk -min 0.0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# ============================================================================
# Compute reset
# ============================================================================

# rst_n is asynchronous and enters through a two-stage synchronizer, so it
# carries a bound to the first stage instead of a port budget, and no hold.
# The zero input delay only gives the bound a start point.
set_input_delay {*}$on_clk 0.0 [get_ports rst_n]
set_max_delay $clk_func_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ============================================================================
# Scan ports
# ============================================================================

# Chains 0 to 6 shift on clk and chain 7 on hclk. In shift the tester takes
# a quarter of the 40 ns period, 10 ns each way. In func the ports carry no
# data, since scan_en is low, and only need to stay timed, so they get 1 ns
# each way. The sign-off configuration gives the same budget in each mode.
set scan_budget 10.0
if {$mode eq "func"} {
    set scan_budget 1.0
}
set_input_delay  {*}$on_clk  -max $scan_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$on_clk  -min 0.0          [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$on_hclk -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$on_hclk -min 0.0          [get_ports {scan_in[7]}]
set_output_delay {*}$on_clk  -max $scan_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$on_clk  -min 0.0          [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$on_hclk -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$on_hclk -min 0.0          [get_ports {scan_out[7]}]

# scan_en is timed on both clocks, so its launch on one clock reaches the
# other clock's flip-flops under the crossing bound of one func clk period.
# Its budget is 3 ns at 7.35 ns and 1.1 ns less at 6.25 ns, so that the
# buffer tree keeps the same time inside that bound at both grades.
if {$mode eq "shift"} {
    set scan_enable_budget [expr {$clk_func_period - 4.35}]
    set_input_delay {*}$on_clk  -max $scan_enable_budget            [get_ports scan_en]
    set_input_delay {*}$on_clk  -min 0.0                            [get_ports scan_en]
    set_input_delay {*}$on_hclk -max $scan_enable_budget -add_delay [get_ports scan_en]
    set_input_delay {*}$on_hclk -min 0.0                 -add_delay [get_ports scan_en]
}
