# ============================================================================
# eco_dropped_acknowledge.tcl
# Metal-only ECO: reset hold on a pending snapshot
# ============================================================================

source flow/settings.tcl
source flow/read_corners.tcl

# The routed DEF of the release that the ECO changes
read_def $::env(ECO_START)

set SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc flow/constraints/acq_bank.sdc
source $platform/setRC.tcl
foreach {layer ohms} $via_resistance {
    set_layer_rc -via $layer -resistance [expr {$ohms * 1e-3}]
}
set_routing_layers -signal $signal_layers -clock $signal_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source flow/eco_wires.tcl

# ============================================================================
# Hold term of the delay register
# ============================================================================

# Synthesis merges the reset branch of the delay register into one term,
# apply busy and the fabric reset, that loads all three of its bits. The
# term's gate reads apply busy through buffers and inverters.

# The database keeps the netlist's escaped brackets in instance names.
proc register_pin {block register pin} {
    set prefix [string map {[ \\[ ] \\]} $register]\$
    set found {}
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] flip-flops named $register"
    }
    return [[lindex $found 0] findITerm $pin]
}

set apply_net    [[register_pin $block u_ahb_regs.apply_busy Q] getNet]
set snapshot_net [[register_pin $block u_ahb_regs.snapshot_busy Q] getNet]

set delay_pin [register_pin $block {u_ahb_regs.clear_delay[2]} D]
lassign [source_of [$delay_pin getNet]] term_net inversions
if {$inversions != 0} {
    error "eco: the delay register's top bit is not driven by its term alone"
}
set term_inst [[driver_of $term_net] getInst]

set busy_pin ""
foreach iterm [$term_inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
    }
    lassign [source_of [$iterm getNet]] root parity
    if {$root eq $apply_net} {
        if {$busy_pin ne ""} {
            error "eco: [$term_inst getName] reads apply busy twice"
        }
        set busy_pin    $iterm
        set busy_parity [expr {$parity % 2}]
    }
}
if {$busy_pin eq ""} {
    error "eco: [$term_inst getName] does not read apply busy"
}
puts "eco: term [$term_inst getName] ([[$term_inst getMaster] getName]) reads apply busy on\
      [describe $busy_pin], [expr {$busy_parity ? {inverted} : {true}}]"

# The two lower bits load the term through their own OR gates
foreach bit {1 0} {
    set pin [register_pin $block "u_ahb_regs.clear_delay\[$bit\]" D]
    lassign [source_of [$pin getNet]] root -
    set found 0
    foreach iterm [[[driver_of $root] getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
            && [lindex [source_of [$iterm getNet]] 0] eq $term_net} {
            set found 1
        }
    }
    if {!$found} {
        error "eco: bit $bit of the delay register does not load the term"
    }
}

# ============================================================================
# Spare cells
# ============================================================================

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# An unused spare has every input on its group's tie and its output open
proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match "${::spare_prefix}*_tie*" [[[driver_of $net] getInst] getName]]} {
                return 0
            }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc nearest_spare {block type target used} {
    lassign $target tx ty
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match "${::spare_prefix}*_${type}_*" $name] || $name in $used || ![is_free $inst]} {
            continue
        }
        lassign [centre $inst] x y
        set distance [expr {abs($x - $tx) + abs($y - $ty)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no free spare $type"
    }
    return $best
}

# ============================================================================
# Edits
# ============================================================================

# The term reads the OR of both busy bits in place of apply busy. A NOR2
# gives it inverted, and an inverter after it the true form.
set trimmed  {}
set rerouted [list $apply_net $snapshot_net]
set used     {}

set nor_inst [nearest_spare $block nor2 [centre $term_inst] $used]
lappend used [$nor_inst getName]
set nor_net [odb::dbNet_create $block eco_busy_either_n]
foreach {pin net} [list A $apply_net B $snapshot_net] {
    set iterm [$nor_inst findITerm $pin]
    lappend trimmed [$iterm getNet] [pin_boxes $iterm]
    puts "eco: [describe $iterm] from [[$iterm getNet] getName] to [$net getName]"
    $iterm disconnect
    $iterm connect $net
}
[$nor_inst findITerm Y] connect $nor_net
lappend rerouted $nor_net
set either_net $nor_net

if {!$busy_parity} {
    set inv_inst [nearest_spare $block inv [centre $term_inst] $used]
    lappend used [$inv_inst getName]
    set inv_net [odb::dbNet_create $block eco_busy_either]
    set iterm [$inv_inst findITerm A]
    lappend trimmed [$iterm getNet] [pin_boxes $iterm]
    puts "eco: [describe $iterm] from [[$iterm getNet] getName] to [$nor_net getName]"
    $iterm disconnect
    $iterm connect $nor_net
    [$inv_inst findITerm Y] connect $inv_net
    lappend rerouted $inv_net
    set either_net $inv_net
}

lappend trimmed [$busy_pin getNet] [pin_boxes $busy_pin]
puts "eco: [describe $busy_pin] from [[$busy_pin getNet] getName] to [$either_net getName]"
$busy_pin disconnect
$busy_pin connect $either_net

foreach inst_name $used {
    lassign [centre [$block findInst $inst_name]] x y
    puts [format "eco: spare %s at (%.2f, %.2f) um" $inst_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# A tie that loses both loads of one cell is trimmed once with both
set merged [dict create]
foreach {net boxes} $trimmed {
    dict lappend merged $net {*}$boxes
}
dict for {net boxes} $merged {
    trim_wire $net $boxes
}

# ============================================================================
# Routing of the nets that gain a pin
# ============================================================================

route_again $rerouted Metal2-Metal3 $build_dir
