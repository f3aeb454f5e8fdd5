# ==============================================================================
# spare_islands.tcl - spare cell islands ahead of the clock tree
# ==============================================================================

# Sourced after global placement, ahead of scan stitching, so that the tree
# builder clocks every spare flop and the chains take each of them. The cells
# go in at their island's centre and detailed placement legalizes them.

source [file join [file dirname [file normalize [info script]]] spare_plan.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} { expr {round($value * $::dbu)} }

proc sta_name {name} { string map [list "\\" ""] $name }

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------------------
# Places without islands
# ------------------------------------------------------------------------------

# Macros, and the bank regions, which hold only bank registers. An island
# moves to the nearest place within its span where its cells clear both, and
# a point with no such place gets no island.
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend blocked [$inst getBBox] }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] { lappend blocked $box }
}

proc clear_box {x0 y0 x1 y1} {
    if {$x0 < [$::core xMin] || $x1 > [$::core xMax] || $y0 < [$::core yMin] || $y1 > [$::core yMax]} { return 0 }
    foreach box $::blocked {
        if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} { return 0 }
    }
    return 1
}

proc open_place {x y} {
    set half [um $::island_half]
    set span [um $::island_span]
    set step [um 2.0]
    set best {}
    for {set dx -$span} {$dx <= $span} {incr dx $step} {
        for {set dy -$span} {$dy <= $span} {incr dy $step} {
            set distance [expr {abs($dx) + abs($dy)}]
            if {$distance > $span || ([llength $best] && $distance >= [lindex $best 0])} continue
            set px [expr {$x + $dx}]
            set py [expr {$y + $dy}]
            if {[clear_box [expr {$px - $half}] [expr {$py - $half}] [expr {$px + $half}] [expr {$py + $half}]]} {
                set best [list $distance $px $py]
            }
        }
    }
    lrange $best 1 2
}

# ------------------------------------------------------------------------------
# Islands
# ------------------------------------------------------------------------------

set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set row_width   [um 16.0]
set island_half 10.0
set islands    {}
set spare_cells {}

# Cell types of an island, the index-th of its kind
proc island_masters {contents index} {
    set masters {}
    set turn 0
    foreach {master count} $contents {
        lassign [split $count /] cells every
        if {$every eq ""} { set every 1 }
        if {($index + $turn) % $every == 0} {
            for {set cell 0} {$cell < $cells} {incr cell} { lappend masters $master }
        }
        if {$every > 1} { incr turn }
    }
    return $masters
}

# Cells stand side by side in rows of a fixed width, centred on the point.
proc place_cells {cx cy names} {
    set rows {}
    set row {}
    set width 0
    foreach name $names {
        set cell_width [[[$::block findInst $name] getMaster] getWidth]
        if {$width + $cell_width > $::row_width && [llength $row]} {
            lappend rows $row
            set row {}
            set width 0
        }
        lappend row $name
        incr width $cell_width
    }
    if {[llength $row]} { lappend rows $row }
    set y [expr {$cy - [llength $rows] * $::row_height / 2}]
    foreach row $rows {
        set x [expr {$cx - $::row_width / 2}]
        foreach name $row {
            set inst [$::block findInst $name]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [[$inst getMaster] getWidth]
        }
        incr y $::row_height
    }
}

proc make_island {name cx cy masters} {
    set cells {}
    foreach master $masters {
        set inst [odb::dbInst_create $::block [$::db findMaster $master] spare_${name}_[llength $cells]]
        lappend cells [$inst getName]
    }
    lappend ::islands [list $name $cx $cy $cells]
    lappend ::spare_cells {*}$cells
}

# Dense islands over the regions, at grid points with a register in reach
foreach {region pattern pitch_um reach_um} $dense_regions {
    set centres {}
    foreach inst [$block getInsts] {
        if {![regexp $pattern [sta_name [$inst getName]]]} continue
        lappend centres [center $inst]
    }
    if {![llength $centres]} { utl::error FLW 831 "region $region: no register matches $pattern" }
    set pitch [um $pitch_um]
    set reach [um $reach_um]
    set points [dict create]
    foreach centre $centres {
        lassign $centre x y
        set first_column [expr {($x - $reach - [$core xMin]) / $pitch}]
        set first_row    [expr {($y - $reach - [$core yMin]) / $pitch}]
        for {set column $first_column} {$column <= $first_column + 2 * $reach / $pitch + 1} {incr column} {
            for {set row $first_row} {$row <= $first_row + 2 * $reach / $pitch + 1} {incr row} {
                set px [expr {[$core xMin] + $column * $pitch + $pitch / 2}]
                set py [expr {[$core yMin] + $row * $pitch + $pitch / 2}]
                if {abs($px - $x) + abs($py - $y) <= $reach} { dict set points [list $column $row] [list $px $py] }
            }
        }
    }
    set index 0
    foreach key [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $points]]] {
        set place [open_place {*}[dict get $points $key]]
        if {![llength $place]} continue
        make_island ${region}_[join $key _] {*}$place [island_masters [set ${region}_island] $index]
        incr index
    }
    utl::info FLW 832 [format "region %s: %d registers, %d dense islands at a pitch of %.0f um within %.0f um of one" \
        $region [llength $centres] $index $pitch_um $reach_um]
}

# Standard islands on the grid
set pitch [um $island_pitch]
set index 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        set place [open_place $x $y]
        if {![llength $place]} continue
        set column [expr {($x - [$core xMin]) / $pitch}]
        set row    [expr {($y - [$core yMin]) / $pitch}]
        make_island standard_${column}_${row} {*}$place [island_masters $standard_island $index]
        incr index
    }
}
utl::info FLW 833 "standard islands: $index at a pitch of $island_pitch um"

# ------------------------------------------------------------------------------
# Ties, clock and scan enable
# ------------------------------------------------------------------------------

# Every spare input is tied low, but a flop's reset, which is tied high. Each
# island shares its tie cells. A flop's clock joins the core clock ahead of
# any clock gate and its scan enable the chains' own, and scan stitching
# gives it its scan input and output.
set core_clock  [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$core_clock eq "NULL" || $scan_enable eq "NULL"} { utl::error FLW 834 "clk or scan_en has no net" }

set tie_count 0
set flops 0
set ties {}
foreach island $islands {
    lassign $island name cx cy cells
    set tie_nets [dict create]
    set members $cells
    foreach cell $cells {
        set inst [$block findInst $cell]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            switch $pin {
                CLK { $iterm connect $core_clock; incr flops; continue }
                SCE { $iterm connect $scan_enable; continue }
                SCD { continue }
            }
            set value [expr {$pin eq "RESET_B"}]
            if {![dict exists $tie_nets $value] || [lindex [dict get $tie_nets $value] 1] >= $tie_fanout} {
                set master [expr {$value ? $high_cell : $low_cell}]
                set tie [odb::dbInst_create $block [$db findMaster $master] spare_${name}_tie[incr tie_count]]
                set net [odb::dbNet_create $block [$tie getName]_net]
                [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
                dict set tie_nets $value [list $net 0]
                lappend members [$tie getName]
                lappend ties [$tie getName]
            }
            lassign [dict get $tie_nets $value] net loads
            $iterm connect $net
            dict set tie_nets $value [list $net [incr loads]]
        }
    }
    place_cells $cx $cy $members
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set area 0
foreach name [concat $spare_cells $ties] {
    set master [[$block findInst $name] getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
utl::info FLW 835 [format "spares: %d islands, %d cells with %d flops, %d ties, %.0f um2" [llength $islands] \
    [llength $spare_cells] $flops [llength $ties] [expr {$area / double($dbu * $dbu)}]]

set stream [open $::env(REPORTS_DIR)/spare_islands.txt w]
puts $stream [join {island x_um y_um cell master} \t]
foreach island $islands {
    lassign $island name cx cy cells
    foreach cell $cells {
        puts $stream [join [list $name [format %.2f [expr {$cx / double($dbu)}]] [format %.2f [expr {$cy / double($dbu)}]] \
            $cell [[[$block findInst $cell] getMaster] getName]] \t]
    }
}
close $stream
