# ==============================================================================
# macro_place.tcl - bank columns and spine banks
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

proc macros_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return $found
}

# ------------------------------------------------------------------------------
# Coefficient banks
# ------------------------------------------------------------------------------

set banks [dict create]
foreach inst [macros_of $block RM_IHPSG13_1P_256x64_c2_bm_bist] {
    if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
        utl::error FLW 901 "coefficient bank [$inst getName] belongs to no lane"
    }
    dict set banks $lane $inst
}
if {[dict size $banks] != 16} {
    utl::error FLW 902 "found [dict size $banks] coefficient banks, expected 16"
}

set master [[dict get $banks 0] getMaster]
set bank_width  [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]
set channel [expr {($core_top - $core_bottom - 8 * $bank_height) / 4.0}]
if {$channel < 20.0} {
    utl::error FLW 903 "core is too low for four bank pairs (channel $channel um)"
}

# Lanes 2p and 2p+1 face each other across channel p, counted from the south.
# The lower bank is flipped so that its pins face up into the channel.
dict for {lane inst} $banks {
    set slot  [expr {$lane % 8}]
    set pair  [expr {$slot / 2}]
    set upper [expr {$slot % 2}]
    set y [expr {$core_bottom + $pair * (2 * $bank_height + $channel)}]
    if {$upper} { set y [expr {$y + $bank_height + $channel}] }
    if {$lane < 8} {
        set x $core_left
        set orientation [expr {$upper ? "R0" : "MX"}]
    } else {
        set x [expr {$core_right - $bank_width}]
        set orientation [expr {$upper ? "MY" : "R180"}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# ------------------------------------------------------------------------------
# Parameter and solution banks
# ------------------------------------------------------------------------------

# Both sit at the south end of the spine, flipped so that their pins face north.
set spine_centre [expr {($core_left + $core_right) / 2.0}]
set spine_gap 40.0

set param [macros_of $block RM_IHPSG13_1P_256x48_c2_bm_bist]
set solution [macros_of $block RM_IHPSG13_1P_256x32_c2_bm_bist]
if {[llength $param] != 1 || [llength $solution] != 1} {
    utl::error FLW 904 "expected one parameter and one solution bank"
}
set param_width [expr {[[$param getMaster] getWidth] / double($dbu)}]
set solution_width [expr {[[$solution getMaster] getWidth] / double($dbu)}]
set param_left [expr {$spine_centre - ($param_width + $spine_gap + $solution_width) / 2}]
place_macro -macro_name [$param getName] -orientation MX -exact \
    -location [list $param_left $core_bottom]
place_macro -macro_name [$solution getName] -orientation MX -exact \
    -location [list [expr {$param_left + $param_width + $spine_gap}] $core_bottom]

foreach inst [concat [dict values $banks] $param $solution] {
    $inst setPlacementStatus FIRM
}
