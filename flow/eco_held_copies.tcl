# ============================================================================
# eco_held_copies.tcl
# Metal-only ECO: copy gates without the compute reset
# ============================================================================

source flow/settings.tcl
source flow/read_corners.tcl

# The release's DEF is the layout of record, whose digest the ECO starts from.
set start_def build/acq_bank/final.def
if {[info exists ::env(ECO_START)]} {
    set start_def $::env(ECO_START)
}
read_def $start_def

set SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc flow/constraints/acq_bank.sdc
source $platform/setRC.tcl
foreach {layer ohms} $via_resistance {
    set_layer_rc -via $layer -resistance [expr {$ohms * 1e-3}]
}
set_routing_layers -signal $signal_layers -clock $signal_layers

set block [ord::get_db_block]

source flow/eco_wires.tcl

# The compute reset as the clock gates see it: the second stage of the
# reset synchronizer, through buffers and an even number of inverters.
set reset_pin [pin_of $block {u_reset_sync.u_sync.q$_DFF_P_} Q]
set reset_net [$reset_pin getNet]

proc is_reset {net} {
    lassign [source_of $net] root inversions
    return [expr {$root eq $::reset_net && $inversions % 2 == 0}]
}

# Synthesis builds each gate's enable (rst | load) as an OR2, behind a chain
# of buffers or inverter pairs. Gives the OR2 and its two input pins, reset
# first.
proc enable_or {block gate_name} {
    set gate_pin [pin_of $block $gate_name GATE]
    lassign [source_of [$gate_pin getNet]] or_net inversions
    set driver [driver_of $or_net]
    set or_inst [$driver getInst]
    if {$inversions % 2 != 0 || ![string match sg13g2_or2_* [[$or_inst getMaster] getName]]} {
        error "eco: the enable of $gate_name is not an OR2 behind buffers"
    }
    set pin_a [$or_inst findITerm A]
    set pin_b [$or_inst findITerm B]
    if {[is_reset [$pin_a getNet]] && ![is_reset [$pin_b getNet]]} {
        return [list $gate_pin $or_inst $pin_a $pin_b]
    }
    if {[is_reset [$pin_b getNet]] && ![is_reset [$pin_a getNet]]} {
        return [list $gate_pin $or_inst $pin_b $pin_a]
    }
    error "eco: the enable of $gate_name has no single reset input"
}

# ============================================================================
# Edits
# ============================================================================

# Nets that lose a pin are trimmed before the routing session, so that the
# router sees only the nets that gain one.
set trimmed  {}
set rerouted {}

# Snapshot copies: the OR2 serves this gate alone, so its reset input joins
# its other input, and the gate opens on snapshot_copy alone.
lassign [enable_or $block {u_config_cdc.u_snapshot_gate.u_cell}] gate_pin or_inst reset_input load_input
if {[llength [[[$or_inst findITerm X] getNet] getITerms]] != 2} {
    error "eco: the snapshot gate's OR2 has other loads"
}
set old_net [$reset_input getNet]
set new_net [$load_input getNet]
puts "eco: [describe $reset_input] from [$old_net getName] to [$new_net getName]"
lappend trimmed $old_net [pin_boxes $reset_input]
$reset_input disconnect
$reset_input connect $new_net
lappend rerouted $new_net

# Applied sample: the OR2 also opens the working copy's gates, which must
# keep the reset, so the gate's enable moves to the OR2's load input.
lassign [enable_or $block {u_config_cdc.u_applied_gate.u_cell}] gate_pin or_inst reset_input load_input
set old_net [$gate_pin getNet]
set new_net [$load_input getNet]
puts "eco: [describe $gate_pin] from [$old_net getName] to [$new_net getName]"
lappend trimmed $old_net [pin_boxes $gate_pin]
$gate_pin disconnect
$gate_pin connect $new_net
lappend rerouted $new_net

foreach {net lost_boxes} $trimmed {
    trim_wire $net $lost_boxes
}

# ============================================================================
# Routing of the nets that gain a pin
# ============================================================================

# Their new wires stay on Metal2 and Metal3, which the trimmed branches
# change anyway.
route_again $rerouted Metal2-Metal3 $build_dir
