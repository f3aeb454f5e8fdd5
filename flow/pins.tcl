# ==============================================================================
# pins.tcl - stream pins north, control pins west
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# Spread pins evenly over a span of one die edge, in the order given.
proc spread {pins layer edge low high} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die_left [expr {[[$block getDieArea] xMin] / double($dbu)}]
    set die_top  [expr {[[$block getDieArea] yMax] / double($dbu)}]
    set step [expr {($high - $low) / double([llength $pins])}]
    set position [expr {$low + $step / 2}]
    foreach pin $pins {
        if {$edge eq "north"} {
            place_pin -pin_name $pin -layer $layer -location [list $position $die_top] -force_to_die_boundary
        } else {
            place_pin -pin_name $pin -layer $layer -location [list $die_left $position] -force_to_die_boundary
        }
        set position [expr {$position + $step}]
    }
}

# ------------------------------------------------------------------------------
# Spine and channels
# ------------------------------------------------------------------------------

# The spine lies between the two bank columns, and a channel reaches the west
# edge wherever no bank of the west column does.
set spine_left  [expr {[$core xMin] / double($dbu)}]
set spine_right [expr {[$core xMax] / double($dbu)}]
set west_banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} {
        lappend west_banks [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        set spine_left [expr {max($spine_left, [$box xMax] / double($dbu))}]
    } elseif {[$box xMax] == [$core xMax]} {
        set spine_right [expr {min($spine_right, [$box xMin] / double($dbu))}]
    }
}

set channels {}
set reach [expr {[$core yMin] / double($dbu)}]
foreach span [lsort -real -index 0 $west_banks] {
    lassign $span low high
    if {$low - $reach > 20.0} { lappend channels [list $reach $low] }
    set reach [expr {max($reach, $high)}]
}
if {[llength $channels] != 4} {
    utl::error FLW 911 "found [llength $channels] west channels, expected 4"
}

# ------------------------------------------------------------------------------
# North edge: streams
# ------------------------------------------------------------------------------

# Coefficient, parameter and solution streams from west to east over the spine,
# each bus least significant bit first.
set streams [concat \
    [bus s_coef_tdata 64] s_coef_tvalid s_coef_tlast s_coef_tready \
    [bus s_param_tdata 64] s_param_tvalid s_param_tlast s_param_tready \
    [bus m_sol_tdata 48] m_sol_tvalid m_sol_tlast m_sol_tready]
set inset 40.0
spread $streams Metal2 north [expr {$spine_left + $inset}] [expr {$spine_right - $inset}]

# ------------------------------------------------------------------------------
# West edge: scan, APB, clocks and resets
# ------------------------------------------------------------------------------

# Channels are counted from the south. The register file sits at the APB
# channel, and the clocks enter next to it, near the middle of the edge.
set margin 10.0
set groups [list \
    [bus scan_out 20] \
    [concat pclk presetn [bus paddr 12] psel penable pwrite [bus pwdata 32] [bus prdata 32] pready pslverr] \
    [list clk rst_n] \
    [concat scan_en [bus scan_in 20]]]
foreach pins $groups span $channels {
    lassign $span low high
    spread $pins Metal3 west [expr {$low + $margin}] [expr {$high - $margin}]
}
