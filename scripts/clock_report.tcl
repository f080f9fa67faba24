# ============================================================================
# clock_report.tcl
# Insertion delay, skew, SRAM lead and utilization
# ============================================================================

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_def $::env(CLOCK_DEF)

set SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc flow/constraints/acq_bank.sdc
read_spef $::env(CLOCK_SPEF)

# Bounds of the specification, sections 6 and 11, which hold at the slow
# corner. The skew bound leaves 95% of the period to logic. acq_bank's one
# layout serves both grades, so the 160 MHz grade's bound binds it, and
# acq_bank_h7 has the 136 MHz grade alone. At the fast corner the figures
# are only reported.
set skew_limits      {acq_bank 0.31  acq_bank_h7 0.35}
set skew_limit       [dict get $skew_limits $design]
set insertion_limit  2.50
set sram_lead_least  0.40

set failures 0
proc judge {name passed detail} {
    global failures
    if {$passed} {
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr failures
    }
}

# ============================================================================
# Latency of every register and SRAM clock pin
# ============================================================================

# A pin's latency is taken midway between its early and late arrival.
foreach clock {clk hclk} {
    set registers {}
    set srams     {}
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
        set latency [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
        if {[get_property [$pin instance] ref_name] eq $sram} {
            lappend srams $latency
        } else {
            lappend registers $latency
        }
    }
    if {[llength $registers] == 0} {
        judge ${clock}_tree 0 "no register clocked by $clock"
        continue
    }

    set least [tcl::mathfunc::min {*}$registers]
    set most  [tcl::mathfunc::max {*}$registers]
    set mean  [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    puts [format "FIGURE %s_insertion_min_ns %.3f" $clock $least]
    puts [format "FIGURE %s_insertion_max_ns %.3f" $clock $most]
    puts [format "FIGURE %s_insertion_mean_ns %.3f" $clock $mean]
    puts [format "FIGURE %s_register_skew_ns %.3f" $clock [expr {$most - $least}]]

    judge ${clock}_tree [expr {$least > 0.0}] \
        [format "%d registers, insertion %.3f to %.3f ns" [llength $registers] $least $most]
    judge ${clock}_insertion [expr {$corner ne "slow" || $most <= $insertion_limit}] \
        [format "%.3f ns, limit %.2f" $most $insertion_limit]
    judge ${clock}_skew [expr {$corner ne "slow" || $most - $least <= $skew_limit}] \
        [format "%.3f ns, limit %.2f" [expr {$most - $least}] $skew_limit]

    if {[llength $srams] > 0} {
        set latest_sram [tcl::mathfunc::max {*}$srams]
        set lead        [expr {$mean - $latest_sram}]
        puts [format "FIGURE %s_sram_lead_ns %.3f" $clock $lead]
        judge ${clock}_sram_lead [expr {$corner ne "slow" || $lead >= $sram_lead_least}] \
            [format "%d SRAMs, the latest %.3f ns ahead of the register mean %.3f ns" [llength $srams] $lead $mean]
    }
}

# ============================================================================
# Utilization
# ============================================================================

# Cells, taps and macros over the core, with fill and decap cells left out
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set used  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match *fill* [$master getName]]} {
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
puts [format "FIGURE utilization_pct %.1f" $utilization]
puts "clock_report: $corner corner, clk period [get_property [get_clocks clk] period] ns"

if {$failures > 0} {
    puts "clock_report: $failures failed"
    exit 1
}
puts "clock_report: all passed"
