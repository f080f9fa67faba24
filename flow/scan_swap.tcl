# ============================================================================
# scan_swap.tcl
# Scan flip-flops in place of plain ones
# ============================================================================

source flow/settings.tcl
source flow/read_views.tcl
read_db $build_dir/floorplan.odb

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# The twin has more pins, so it cannot take the master in place: a new
# instance of the same name takes over the nets and the old one goes. Until
# the chains are stitched after global placement, each scan input reads its
# own output, so that no endpoint is left open and placement sees no pull.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} {
        continue
    }
    set name [$inst getName]
    $inst rename ${name}__plain
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$pin getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    [$twin findITerm SCE] connect $scan_enable
    [$twin findITerm SCD] connect [[$twin findITerm Q] getNet]
    incr swapped
}

# Gates that synthesis inferred come with their test enable tied low, and
# would hold their flip-flops still during shift.
set rewired 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set test_enable [$inst findITerm SCE]
    if {[$test_enable getNet] ne $scan_enable} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr rewired
    }
}
puts "scan_swap: $swapped flip-flops swapped, $rewired clock gates moved onto scan_en"

write_db  $build_dir/scan_swap.odb
write_def $build_dir/scan_swap.def
