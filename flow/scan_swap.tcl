# ==============================================================================
# scan_swap.tcl - replace flops by scan flops
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# The collection register was held only through dead-logic removal; its
# flops are swapped and stitched like any other.
unset_dont_touch [get_cells {u_vrf.collect_q*}]

set scan_twin {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Synchronizer flops stay plain, so that no chain starts, ends or passes on a
# crossing.
set keep_plain $::env(SCAN_EXCLUDE)

set bterm [$block findBTerm scan_en]
if {$bterm eq "NULL"} { utl::error FLW 921 "no scan_en port" }
set scan_enable [$bterm getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $bterm connect $scan_enable
}

set swapped 0
set plain 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master]} continue
    if {[regexp $keep_plain $name]} {
        incr plain
        continue
    }

    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set pins [[$iterm getMTerm] getName] $net }
    }
    set dont_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
    dict for {pin net} $pins { [$twin findITerm $pin] connect $net }
    [$twin findITerm SCE] connect $scan_enable
    $twin setDoNotTouch $dont_touch
    incr swapped
}

utl::info FLW 922 "scan flops swapped in: $swapped, plain synchronizer flops: $plain"
if {$swapped == 0} { utl::error FLW 923 "no flop was swapped" }
