# ==============================================================================
# regions.tcl - regions at the bank pins
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set fill  0.6
set least_depth 10.0

# Room for the macro halo and the row that it cuts
set edge 6.0

proc is_flop {inst} {
    string match sg13g2_*df* [[$inst getMaster] getName]
}

# Flops wired straight to the bank: the read register at the outputs and the
# write and address registers at the inputs.
proc bank_flops {bank} {
    set flops {}
    foreach iterm [$bank getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst ne $bank && [is_flop $inst]} { dict set flops [$inst getName] $inst }
        }
    }
    dict values $flops
}

set regions 0
foreach bank [$block getInsts] {
    set master_name [[$bank getMaster] getName]
    if {![string match RM_IHPSG13_1P_* $master_name]} continue
    if {[regexp {g_lane\\?\[(\d+)\\?\]} [$bank getName] -> lane]} {
        set name "lane_$lane"
    } elseif {[string match *256x48* $master_name]} {
        set name param
    } else {
        set name solution
    }

    set flops [bank_flops $bank]
    set area 0.0
    foreach inst $flops {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }

    # The strip runs along the pin edge, which is the top edge of a flipped
    # bank and the bottom edge of an upright one.
    set box [$bank getBBox]
    set width [expr {[$box getDX] / double($dbu)}]
    set depth [expr {max($least_depth, $area / ($fill * $width)) + $edge}]
    set depth_dbu [expr {round($depth * $dbu)}]
    if {[$bank getOrient] in {MX R180}} {
        set low [$box yMax]
        set high [expr {[$box yMax] + $depth_dbu}]
    } else {
        set low [expr {[$box yMin] - $depth_dbu}]
        set high [$box yMin]
    }

    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [$box xMin] $low [$box xMax] $high
    set group [odb::dbGroup_create $region $name]
    foreach inst $flops { $group addInst $inst }
    utl::info FLW 941 [format "%s: %d flops in %.0f x %.1f um" $name [llength $flops] $width $depth]
    incr regions
}
if {$regions != 18} { utl::error FLW 942 "made $regions bank regions, expected 18" }
