# ==============================================================================
# pin_buffers.tcl - signal port buffers at their pins
# ==============================================================================

# Sourced twice. After global placement every signal port gets its buffer
# beside its pin, and repair sizes it for the wire into the block. Behind the
# clock tree the buffers are fixed in place and kept from repair.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set reach [expr {round($::env(PORT_BUFFER_REACH) * $dbu)}]

# The port's only cell, a buffer that it drives or that drives it
proc pin_buffer_of {bterm} {
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} { return NULL }
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return NULL }
    if {[$bterm getIoType] eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} { return NULL }
    return $inst
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_distance {inst bterm} {
    lassign [centre [$inst getBBox]] x y
    lassign [centre [$bterm getBBox]] px py
    expr {abs($x - $px) + abs($y - $py)}
}

# ------------------------------------------------------------------------------
# Places that a port buffer must clear
# ------------------------------------------------------------------------------

# Some west pins face the bank regions, which take only bank registers, so
# the buffer goes just outside them rather than where legalization would
# push it.
set keep_out {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend keep_out [$inst getBBox] }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] { lappend keep_out $box }
}

proc pin_place {inst bterm} {
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    lassign [centre [$bterm getBBox]] px py
    set x [expr {min(max($px - $width / 2, [$::core xMin]), [$::core xMax] - $width)}]
    set y [expr {min(max($py - $height / 2, [$::core yMin]), [$::core yMax] - $height)}]
    foreach box $::keep_out {
        if {$x >= [$box xMax] || $x + $width <= [$box xMin] || $y >= [$box yMax] || $y + $height <= [$box yMin]} continue
        set best {}
        foreach {dx dy} [list [expr {[$box xMin] - $width - $x}] 0 [expr {[$box xMax] - $x}] 0 \
                              0 [expr {[$box yMin] - $height - $y}] 0 [expr {[$box yMax] - $y}]] {
            set nx [expr {$x + $dx}]
            set ny [expr {$y + $dy}]
            if {$nx < [$::core xMin] || $nx + $width > [$::core xMax]
                || $ny < [$::core yMin] || $ny + $height > [$::core yMax]} continue
            set shift [expr {abs($dx) + abs($dy)}]
            if {![llength $best] || $shift < [lindex $best 0]} { set best [list $shift $nx $ny] }
        }
        if {[llength $best]} { lassign $best -> x y }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Signal ports
# ------------------------------------------------------------------------------

# The clock tree owns the clock ports. Resets and scan enable count as
# signal ports: their buffer stands at the pin, and repair builds the fanout
# tree behind it.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

set ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    if {[$bterm getIoType] ni {INPUT OUTPUT}} {
        utl::error FLW 1200 "port [$bterm getName] is [$bterm getIoType]"
    }
    lappend ports $bterm
}

# Missing buffers, as on scan_en, go in after the port's net driver.
set inserted 0
set buffers {}
foreach bterm $ports {
    set buffer [pin_buffer_of $bterm]
    if {$buffer eq "NULL"} {
        set name [string map {[ _ ] {}} [$bterm getName]]
        insert_buffer -net [[$bterm getNet] getName] -buffer_cell sg13g2_buf_2 \
            -buffer_name pin_buffer_$name -net_name pin_buffered_$name
        set buffer [pin_buffer_of $bterm]
        if {$buffer eq "NULL"} { utl::error FLW 1201 "no buffer could be put at port [$bterm getName]" }
        incr inserted
    }
    lappend buffers $bterm $buffer
}
if {$inserted} { global_connect }

# ------------------------------------------------------------------------------
# After global placement
# ------------------------------------------------------------------------------

# The port nets are held from the start, so that no repair adds a cell to
# them or takes their buffer out.
if {![info exists ::clock_tree_built]} {
    foreach {bterm buffer} $buffers {
        pin_place $buffer $bterm
        [$bterm getNet] setDoNotTouch 1
    }
    utl::info FLW 1202 "[llength $ports] port buffers placed at their pins, $inserted of them new"
    return
}

# ------------------------------------------------------------------------------
# Behind the clock tree
# ------------------------------------------------------------------------------

# Legalization has moved the buffers a little. Any that stands beyond the
# reach goes back to its pin before all are fixed.
set moved 0
foreach {bterm buffer} $buffers {
    if {[pin_distance $buffer $bterm] > $reach} {
        pin_place $buffer $bterm
        incr moved
    }
}
if {$moved} { detailed_placement }

set farthest 0
foreach {bterm buffer} $buffers {
    set distance [pin_distance $buffer $bterm]
    if {$distance > $reach} {
        utl::error FLW 1203 [format "buffer %s stands %.1f um from port %s" \
            [$buffer getName] [expr {$distance / double($dbu)}] [$bterm getName]]
    }
    set farthest [expr {max($farthest, $distance)}]
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    [$bterm getNet] setDoNotTouch 1
}
utl::info FLW 1204 [format "%d port buffers fixed, %d new and %d put back, farthest %.1f um from its pin" \
    [llength $ports] $inserted $moved [expr {$farthest / double($dbu)}]]
