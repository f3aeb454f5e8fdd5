# ==============================================================================
# spares.tcl - spare cell islands on the routed database
# ==============================================================================

# Sourced by the ECO layout script in place of a patch. Islands of spare cells
# go into free sites, which the routed database holds as fill, so that a later
# change can be made in metal and via layers alone.

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] spare_plan.tcl]

# Spare flops join a leaf of the core clock ahead of any clock gate, within
# this distance, that keeps at most the fanout limit of sinks with the spare
# flop (design review, DR-5), serves no register of u_regs, whose free slots
# are kept for flops that a change adds, and whose sinks' paths hold this much
# slack. The scan input of a spare flop loads the scan-in net of the flop it
# goes ahead of, which is often a functional output, so that net's driver
# must hold the same setup slack.
set leaf_reach        80.0
set leaf_sinks_max    8
set leaf_setup_margin 0.5
set leaf_hold_margin  0.15
set reserved_units    {u_regs.}
set scan_enable_fanout 8

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Fill cells of each row, merged into runs of free sites
set fill_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_masters} continue
    lassign [$inst getLocation] x y
    dict lappend fill_cells $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] [$inst getName] [$inst getOrient]]
}
set free_runs [dict create]
set row_orient [dict create]
dict for {y cells} $fill_cells {
    set runs {}
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell x0 x1 name orient
        dict set row_orient $y $orient
        if {[llength $runs] && [lindex $runs end 1] == $x0} {
            lset runs end 1 $x1
        } else {
            lappend runs [list $x0 $x1]
        }
    }
    dict set free_runs $y $runs
}
set row_ys [lsort -integer [dict keys $free_runs]]

# Nearest free place for a cell of the given width in rows near a point,
# within twice the span in all. A gap of one site beside the cell is avoided,
# since the detailed placer does not leave one. Returns {distance x y} or an
# empty list.
proc free_place {cx cy width span} {
    set best {}
    set site $::site_width
    foreach y $::row_ys {
        set dy [expr {abs($y - $cy)}]
        if {$dy > $span} continue
        foreach run [dict get $::free_runs $y] {
            lassign $run x0 x1
            if {$x1 - $x0 < $width} continue
            set x [expr {min(max($cx - $width / 2, $x0), $x1 - $width)}]
            set x [expr {$x0 + (($x - $x0) / $site) * $site}]
            if {$x - $x0 == $site} { set x $x0 }
            if {$x1 - ($x + $width) == $site} { set x [expr {$x1 - $width}] }
            if {$x - $x0 == $site || $x < $x0} continue
            set distance [expr {abs($x + $width / 2 - $cx) + $dy}]
            if {$distance > 2 * $span} continue
            if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
        }
    }
    return $best
}

# Takes the sites and the fill cells on them
proc take_place {x y width} {
    set runs {}
    foreach run [dict get $::free_runs $y] {
        lassign $run x0 x1
        if {$x >= $x1 || $x + $width <= $x0} {
            lappend runs $run
            continue
        }
        if {$x > $x0} { lappend runs [list $x0 $x] }
        if {$x + $width < $x1} { lappend runs [list [expr {$x + $width}] $x1] }
    }
    dict set ::free_runs $y $runs
    set kept {}
    foreach cell [dict get $::fill_cells $y] {
        lassign $cell x0 x1 name
        if {$x0 < $x + $width && $x < $x1} {
            odb::dbInst_destroy [$::block findInst $name]
            incr ::fill_taken
        } else {
            lappend kept $cell
        }
    }
    dict set ::fill_cells $y $kept
}

# ------------------------------------------------------------------------------
# Islands
# ------------------------------------------------------------------------------

set eco_cells {}
set eco_nets  {}
set islands   {}
set fill_taken 0

proc um {value} { expr {round($value * $::dbu)} }

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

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

    # Widest cells first, so that the flop finds a run near the centre
    lsort -command {apply {{a b} {
        expr {[[$::db findMaster $b] getWidth] - [[$::db findMaster $a] getWidth]}
    }}} $masters
}

proc place_island {name cx cy masters} {
    set cells {}
    foreach master $masters {
        set width [[$::db findMaster $master] getWidth]
        set place [free_place $cx $cy $width [um $::island_span]]
        if {![llength $place]} {
            utl::warn FLW 820 "island $name: no free site for $master"
            continue
        }
        lassign $place distance x y
        take_place $x $y $width
        set inst [odb::dbInst_create $::block [$::db findMaster $master] spare_${name}_[llength $cells]]
        $inst setOrient [dict get $::row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend cells [$inst getName]
    }
    lappend ::islands [list $name $cx $cy $cells]
    lappend ::eco_cells {*}$cells
    return $cells
}

# Dense islands over the regions, at grid points with a register in reach
set core [$block getCoreArea]
set dense_boxes {}
foreach {region pattern pitch_um reach_um} $dense_regions {
    set centres {}
    foreach inst [$block getInsts] {
        if {![regexp $pattern [sta_name [$inst getName]]]} continue
        lappend centres [center $inst]
    }
    if {![llength $centres]} { utl::error FLW 821 "region $region: no register matches $pattern" }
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
        lassign [dict get $points $key] px py
        place_island ${region}_[join $key _] $px $py [island_masters [set ${region}_island] $index]
        incr index
    }
    note [format "region %s: %d registers, %d dense islands at a pitch of %.0f um within %.0f um of one" \
        $region [llength $centres] $index $pitch_um $reach_um]
}

# Standard islands on the grid
set pitch [um $island_pitch]
set index 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        if {![llength [free_place $x $y [[$db findMaster sg13g2_sdfrbpq_1] getWidth] [um $island_span]]]} continue
        set column [expr {($x - [$core xMin]) / $pitch}]
        set row    [expr {($y - [$core yMin]) / $pitch}]
        place_island standard_${column}_${row} $x $y [island_masters $standard_island $index]
        incr index
    }
}
note "standard islands: $index at a pitch of $island_pitch um"

# ------------------------------------------------------------------------------
# Ties
# ------------------------------------------------------------------------------

# Each island shares its tie cells. Every spare input is tied low, but a
# flop's reset, which is tied high.
proc tie_net {island value} {
    upvar #0 tie_state state
    set key $island,$value
    if {![dict exists $state $key] || [lindex [dict get $state $key] 1] >= $::tie_fanout} {
        lassign [lrange [lsearch -inline -index 0 $::islands $island] 1 2] cx cy
        set master [expr {$value ? $::high_cell : $::low_cell}]
        set width [[$::db findMaster $master] getWidth]
        set place [free_place $cx $cy $width [um [expr {2 * $::island_span}]]]
        if {![llength $place]} { utl::error FLW 822 "island $island: no free site for a tie cell" }
        lassign $place distance x y
        take_place $x $y $width
        set count [incr ::tie_count]
        set name spare_${island}_tie$count
        set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
        $inst setOrient [dict get $::row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $::block ${name}_net]
        [$inst findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
        lappend ::eco_cells $name
        dict set state $key [list $net 0]
    }
    lassign [dict get $state $key] net loads
    dict set state $key [list $net [incr loads]]
    return $net
}
set tie_state [dict create]
set tie_count 0

set spare_flops {}
foreach island $islands {
    lassign $island name cx cy cells
    foreach cell $cells {
        set inst [$block findInst $cell]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin in {CLK SCD SCE}} continue
            $iterm connect [tie_net $name [expr {$pin eq "RESET_B"}]]
        }
        if {[$inst findITerm CLK] ne "NULL"} { lappend spare_flops [list $cell $name] }
    }
}

# ------------------------------------------------------------------------------
# Clock leaves and scan chains of the spare flops
# ------------------------------------------------------------------------------

# Slack of the start design, from placement parasitics, for the leaf choice
estimate_parasitics -placement


proc reserved {name} {
    foreach prefix $::reserved_units {
        if {[string match ${prefix}* $name]} { return 1 }
    }
    return 0
}

# Leaf nets with their sinks
set leaves [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_*_clk [$net getName]]} continue
    set sinks {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend sinks [$iterm getInst] }
    }
    if {$driver eq ""} continue
    dict set leaves [$net getName] [list [center $driver] $sinks]
}

proc setup_slack {inst pin_name} {
    set pin [get_pins -quiet [sta_name [$inst getName]]/$pin_name]
    if {![llength $pin]} { return 1e9 }
    set value [get_property $pin slack_max]
    if {$value eq "" || $value eq "INF"} { return 1e9 }
    return $value
}

# Sinks of a leaf whose scan-in net is driven with the setup margin. The
# added load only slows that net, so its hold is not read.
proc scan_neighbours {sinks} {
    set neighbours {}
    foreach sink $sinks {
        set iterm [$sink findITerm SCD]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set driver ""
        foreach net_iterm [[$iterm getNet] getITerms] {
            if {[$net_iterm isOutputSignal]} { set driver $net_iterm }
        }
        if {$driver ne ""} {
            set slack [setup_slack [$driver getInst] [[$driver getMTerm] getName]]
            if {$slack < $::leaf_setup_margin} continue
        }
        lappend neighbours $sink
    }
    return $neighbours
}

proc leaf_slack {sinks} {
    set setup 1e9
    set hold 1e9
    foreach inst $sinks {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins -quiet [sta_name [$inst getName]]/[[$iterm getMTerm] getName]]
            if {![llength $pin]} continue
            foreach {kind property} {setup slack_max hold slack_min} {
                set value [get_property $pin $property]
                if {$value ne "" && $value ne "INF" && $value < [set $kind]} { set $kind $value }
            }
        }
    }
    list $setup $hold
}

# Scan enable nets with their loads
set enables [dict create]
foreach net [$block getNets] {
    set loads 0
    set scan 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCE"} { set scan 1 }
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$scan} { dict set enables [$net getName] $loads }
}

set flop_report {}
foreach entry $spare_flops {
    lassign $entry cell island
    set inst [$block findInst $cell]
    lassign [center $inst] x y

    # Nearest leaf that meets the rules
    set best {}
    dict for {leaf record} $leaves {
        lassign $record place sinks
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$distance > [um $leaf_reach] || [llength $sinks] >= $leaf_sinks_max} continue
        if {[llength [lmap sink $sinks { if {[reserved [$sink getName]]} { set sink } else continue }]]} continue
        if {[llength $best] && $distance >= [lindex $best 0]} continue
        lassign [leaf_slack $sinks] setup hold
        if {$setup < $leaf_setup_margin || $hold < $leaf_hold_margin} continue
        if {![llength [scan_neighbours $sinks]]} continue
        set best [list $distance $leaf]
    }
    if {![llength $best]} {
        utl::warn FLW 823 "spare flop $cell: no clock leaf within reach; it is removed"
        odb::dbInst_destroy $inst
        set eco_cells [lsearch -all -inline -not -exact $eco_cells $cell]
        continue
    }
    set leaf [lindex $best 1]
    [$inst findITerm CLK] connect [$block findNet $leaf]
    lassign [dict get $leaves $leaf] place sinks
    dict set leaves $leaf [list $place [concat $sinks [list $inst]]]
    lappend eco_nets $leaf

    # Spliced into the chain ahead of the nearest scan flop on the same leaf
    # whose scan-in net keeps the setup margin
    set neighbour {}
    foreach sink [scan_neighbours $sinks] {
        lassign [center $sink] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {![llength $neighbour] || $distance < [lindex $neighbour 0]} { set neighbour [list $distance $sink] }
    }
    if {![llength $neighbour]} { utl::error FLW 824 "leaf $leaf has no scan flop for $cell" }
    set neighbour [lindex $neighbour 1]
    set scan_in [[$neighbour findITerm SCD] getNet]
    set link [odb::dbNet_create $block ${cell}_scan]
    [$neighbour findITerm SCD] disconnect
    [$neighbour findITerm SCD] connect $link
    [$inst findITerm SCD] connect $scan_in
    [$inst findITerm Q] connect $link
    lappend eco_nets [$scan_in getName]

    # Scan enable of the neighbour, or the nearest with a free slot
    set enable [[$neighbour findITerm SCE] getNet]
    if {[dict get $enables [$enable getName]] >= $scan_enable_fanout} {
        set enable ""
        set nearest 1e18
        dict for {name loads} $enables {
            if {$loads >= $scan_enable_fanout} continue
            set net [$block findNet $name]
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                lassign [center [$iterm getInst]] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set enable $net
                }
            }
        }
        if {$enable eq ""} { utl::error FLW 825 "no scan enable net with a free slot for $cell" }
    }
    [$inst findITerm SCE] connect $enable
    dict incr enables [$enable getName]
    lappend eco_nets [$enable getName]
    lappend flop_report "$cell: leaf $leaf, scan ahead of [$neighbour getName], enable [$enable getName]"
}

# ------------------------------------------------------------------------------
# Clock buffers without sinks
# ------------------------------------------------------------------------------

# The tree builder left buffers whose output drives nothing. They stay: each
# loads its parent as the tree was balanced, and a trial that removed them
# made the launch clocks of two banks' address registers earlier, which cut
# hold at those SRAM pins below revision A's margin.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$driver ne "" && $loads == 0} {
        note "clock buffer [$driver getName] ([[$driver getMaster] getName]) drives nothing: kept"
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set eco_nets [lsort -unique $eco_nets]
set counts [dict create]
set area 0
foreach cell $eco_cells {
    set master [[$block findInst $cell] getMaster]
    dict incr counts [$master getName]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
note [format "spares: %d islands, %d cells, %.0f um2, %d fill cells taken" [llength $islands] \
    [llength $eco_cells] [expr {$area / double($dbu * $dbu)}] $fill_taken]
dict for {master count} $counts { note [format "  %-18s %4d" $master $count] }
foreach line $flop_report { note "  $line" }
set stream [open $::env(REPORT_DIR)/spares.txt w]
puts $stream [join {island x_um y_um cell master} \t]
foreach cell $eco_cells {
    set inst [$block findInst $cell]
    regexp {^spare_(.*)_(tie)?[0-9]+$} $cell -> island
    lassign [center $inst] x y
    puts $stream [join [list $island [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]] \
        $cell [[$inst getMaster] getName]] \t]
}
close $stream
