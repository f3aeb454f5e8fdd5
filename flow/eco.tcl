# ==============================================================================
# eco.tcl - functional ECO on the routed database
# ==============================================================================

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) { read_liberty -corner slow $library }
foreach library $::env(FAST_LIB_FILES) { read_liberty -corner fast $library }
read_db $::env(START_ODB)
read_sdc $::env(START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)
set fill_masters $::env(FILL_CELLS)
set report [open $::env(REPORT_FILE) w]

proc note {text} {
    puts $::report $text
    flush $::report
    utl::info FLW 800 $text
}

# Places of the start cells, which must not change
set start_places [dict create]
set start_cells [dict create]
foreach inst [$block getInsts] {
    set location [$inst getLocation]
    dict set start_places [$inst getName] [list {*}$location [$inst getPlacementStatus]]
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}$location [$inst getOrient]]
}

# ------------------------------------------------------------------------------
# Procedures of the repeated steps
# ------------------------------------------------------------------------------

# Legal places for the new cells alone. Every start cell is locked around the
# placer and must stand where it stood afterwards.
proc legalize {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[dict exists $::start_places [$inst getName]]} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_places $name]} continue
        lassign [dict get $::start_places $name] x y status
        if {[$inst getLocation] ne [list $x $y]} { lappend moved $name }
        $inst setPlacementStatus $status
    }
    if {[llength $moved]} {
        utl::error FLW 801 "[llength $moved] start cells moved, such as [lindex $moved 0]"
    }
    check_placement
}

proc destroy_wires {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

proc inst_nets {names} {
    set block [ord::get_db_block]
    set nets {}
    foreach name $names {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend nets [$net getName] }
        }
    }
    lsort -unique $nets
}

proc sta_name {name} { string map [list "\\" ""] $name }

# Slack of the worst path through the new cells, or 1e9 without one
proc worst_slack {delay corner} {
    set paths [find_timing_paths -through $::eco_pins -path_delay $delay -corner $corner \
        -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return 1e9 }
    get_property [lindex $paths 0] slack
}

proc report_slack {label} {
    set ::eco_pins [get_pins -of_objects [get_cells [lmap name $::eco_cells { sta_name $name }]]]
    set setup [worst_slack max slow]
    set hold  [worst_slack min fast]
    set touched [get_nets -quiet [lmap name $::eco_nets { sta_name $name }]]
    set old_setup 1e9
    set old_hold 1e9
    if {[llength $touched]} {
        set paths [find_timing_paths -through $touched -path_delay max -corner slow -group_path_count 1 -sort_by_slack]
        if {[llength $paths]} { set old_setup [get_property [lindex $paths 0] slack] }
        set paths [find_timing_paths -through $touched -path_delay min -corner fast -group_path_count 1 -sort_by_slack]
        if {[llength $paths]} { set old_hold [get_property [lindex $paths 0] slack] }
    }
    note [format "%-22s new paths: setup %8.3f slow, hold %8.3f fast; touched nets: setup %8.3f, hold %8.3f" \
        $label $setup $hold $old_setup $old_hold]
    list $setup $hold
}

# Setup misses through new cells are mended by a larger drive of the new
# cells on the path, hold misses by a delay cell ahead of the end pin. Start
# cells are never changed. Returns the instances changed or added.
proc mend {} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set changed {}
    set paths [find_timing_paths -through $::eco_pins -path_delay max -corner slow \
        -group_path_count 50 -endpoint_path_count 1 -slack_max $::setup_margin -sort_by_slack]
    set buffers 0
    foreach path $paths {
        set stuck ""
        set end [get_property $path endpoint]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set name [get_full_name [get_cells -of_objects $pin]]
            if {$pin ne $end} { set stuck "" }
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                foreach candidate $::eco_cells {
                    if {[sta_name $candidate] eq $name} { set inst [$block findInst $candidate] }
                }
            }
            if {$inst eq "NULL" || [$inst getName] ni $::eco_cells || [$inst getName] in $changed} continue
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*)_(\d+)$} $master -> base drive]} continue
            if {[string match *df* $base] || [string match *tie* $base] || [string match *dlygate* $base]} continue
            set stuck $inst
            foreach larger {2 4 8} {
                if {$larger > $drive && [$db findMaster ${base}_$larger] ne "NULL"} {
                    replace_cell $name ${base}_$larger
                    lappend changed [$inst getName]
                    set stuck ""
                    break
                }
            }
        }

        # A new cell with no stronger variant that drives the end pin gets a
        # buffer beside it, which then drives the wire to the end.
        if {$stuck ne "" && [$stuck getName] ni $changed} {
            lassign [$stuck getLocation] x y
            set buffer [insert_buffer -load_pins $end -buffer_cell $::setup_buffer \
                -buffer_name ${::prefix}_drive[incr buffers] -net_name ${::prefix}_drive_net$buffers \
                -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]]
            set name [get_full_name $buffer]
            lappend ::eco_cells $name
            lappend changed $name [$stuck getName]
        }
    }
    set paths [find_timing_paths -through $::eco_pins -path_delay min -corner fast \
        -group_path_count 50 -endpoint_path_count 1 -slack_max $::hold_margin -sort_by_slack]
    set count 0
    foreach path $paths {
        set end [get_property $path endpoint]
        set cell [get_cells -of_objects $end]
        lassign [[$block findInst [get_full_name $cell]] getLocation] x y
        set buffer [insert_buffer -load_pins $end -buffer_cell $::hold_cell \
            -buffer_name ${::prefix}_hold[incr count] -net_name ${::prefix}_hold_net$count \
            -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]]
        set name [get_full_name $buffer]
        lappend ::eco_cells $name
        lappend changed $name
    }
    note "mend: [expr {[llength $changed] - $count - 2 * $buffers}] new cells resized, $buffers buffers and $count delay cells added"
    lsort -unique $changed
}

# Only the fill cells around the new cells give way, and those that no new
# cell covers in the end are put back under their own names. A cell that
# lands far from its first place gets a wider clearing and is placed again,
# since long cells such as scan flops need a run of fill as long as themselves.
proc clear_fill {names width} {
    set block [ord::get_db_block]
    set window [expr {int($width * $::dbu)}]
    set bins [dict create]
    foreach name $names {
        lassign [dict get $::first_places $name] x y
        dict set bins "[expr {$x / $window}] [expr {$y / $window}]" 1
    }
    set count 0
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ni $::fill_masters} continue
        lassign [$inst getLocation] x y
        set column [expr {$x / $window}]
        set row [expr {$y / $window}]
        set near 0
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                if {[dict exists $bins "[expr {$column + $dx}] [expr {$row + $dy}]"]} { set near 1 }
            }
        }
        if {!$near} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        dict set ::cleared [$inst getName] [list [$master getName] $x $y [$inst getOrient]]
        dict unset ::start_places [$inst getName]
        odb::dbInst_destroy $inst
        incr count
    }
    incr ::fill_removed $count
    note [format "fill: %d cells taken out within %.0f um of %d new cells, %.0f um2 freed" \
        $count $width [llength $names] [expr {$area / double($::dbu * $::dbu)}]]
}

proc displacement {name} {
    lassign [dict get $::first_places $name] x0 y0
    lassign [[[ord::get_db_block] findInst $name] getLocation] x y
    expr {(abs($x - $x0) + abs($y - $y0)) / double($::dbu)}
}

# Resized and added cells need room as well.
proc place_edits {names} {
    set block [ord::get_db_block]
    foreach name $names {
        dict set ::first_places $name [[$block findInst $name] getLocation]
    }
    if {[llength $names]} { clear_fill $names 8.0 }
    legalize
}

proc route_edits {names} {
    destroy_wires [inst_nets $names]
    global_connect
    global_route -end_incremental
}

# Extracted parasitics reach the timer through a SPEF file.
proc extract {} {
    set spef $::env(REPORT_DIR)/eco.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    file delete $spef
}

proc detail_route {label} {
    set drc $::env(REPORT_DIR)/${label}_drc.rpt
    detailed_route -output_drc $drc -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -verbose 1
    set stream [open $drc]
    set violations [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
    note "$label: $violations routing violations"
    return $violations
}

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

global_route -start_incremental
source $::env(PATCH_FILE)
foreach name $eco_cells {
    if {[$block findInst $name] eq "NULL"} { utl::error FLW 802 "patch made no cell $name" }
}
note "patch: [llength $eco_cells] cells added, [llength $eco_nets] start nets with other pins"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set first_places [dict create]
set needed 0
foreach name $eco_cells {
    set inst [$block findInst $name]
    dict set first_places $name [$inst getLocation]
    set needed [expr {$needed + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
}
note [format "placement: %.0f um2 of new cells" [expr {$needed / double($dbu * $dbu)}]]

set fill_removed 0
set cleared [dict create]
set width 8.0
clear_fill $eco_cells $width
legalize
set far_limit 16.0
for {set round 1} {$round <= 3} {incr round} {
    set far {}
    foreach name $eco_cells {
        if {[displacement $name] > $far_limit} { lappend far $name }
    }
    if {![llength $far]} break
    foreach name $far {
        set inst [$block findInst $name]
        $inst setLocation {*}[dict get $first_places $name]
        $inst setPlacementStatus PLACED
    }
    set width [expr {$width * 2}]
    clear_fill $far $width
    legalize
}
set worst 0.0
foreach name $eco_cells { set worst [expr {max($worst, [displacement $name])}] }
note [format "placement: new cells moved up to %.1f um from their first places" $worst]

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

destroy_wires $eco_nets
global_connect
global_route -end_incremental

# ------------------------------------------------------------------------------
# Timing on global routes
# ------------------------------------------------------------------------------

set hold_cell    sg13g2_dlygate4sd3_1
set setup_buffer sg13g2_buf_4
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
estimate_parasitics -global_routing
lassign [report_slack "global route"] setup hold
if {$setup < $setup_margin || $hold < $hold_margin} {
    global_route -start_incremental
    set mended [mend]
    place_edits $mended
    route_edits $mended
    estimate_parasitics -global_routing
    report_slack "global route, mended"
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set violations [detail_route route]
if {[check_antennas] > 0} {
    repair_antennas sg13g2_antennanp
    set violations [detail_route antenna]
}

define_process_corner -ext_model_index 0 X
extract
lassign [report_slack routed] setup hold
if {$setup < $setup_margin || $hold < $hold_margin} {
    global_route -start_incremental
    set mended [mend]
    place_edits $mended
    route_edits $mended
    set violations [detail_route mended]
    extract
    lassign [report_slack "routed, mended"] setup hold
}
if {$violations} { utl::error FLW 803 "$violations routing violations left" }
set timing_met [expr {$setup >= 0 && $hold >= 0}]

# ------------------------------------------------------------------------------
# Fill and database
# ------------------------------------------------------------------------------

# Cleared fill that no new cell covers returns, and new fill closes the rest.
set boxes {}
foreach name $eco_cells {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
dict for {name entry} $cleared {
    lassign $entry master_name x y orient
    set master [$db findMaster $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set covered 0
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx1 && $bx0 < $x1 && $y < $by1 && $by0 < $y1} { set covered 1; break }
    }
    if {$covered} continue
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set start_places $name [list $x $y PLACED]
    incr restored
}
filler_placement -prefix ${prefix}_fill_ $fill_masters
global_connect
check_placement
set fill_added 0
foreach inst [$block getInsts] {
    if {[string match ${prefix}_fill_* [$inst getName]]} { incr fill_added }
}
note "fill: [expr {$fill_removed - $restored}] start fill cells removed under new cells, $fill_added fill cells added"

# ------------------------------------------------------------------------------
# Comparison with the start database
# ------------------------------------------------------------------------------

foreach name $eco_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            utl::error FLW 804 "supply pin [[$iterm getMTerm] getName] of $name is open"
        }
    }
}

set counts [dict create]
foreach kind {logic fill} {
    foreach figure {added removed moved resized} { dict set counts $kind,$figure 0 }
}
# Every added and removed cell is listed for the frozen comparison.
set changes [open $::env(REPORT_DIR)/changes.txt w]
set seen [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set kind [expr {$master in $fill_masters ? "fill" : "logic"}]
    if {![dict exists $start_cells $name]} {
        dict incr counts $kind,added
        puts $changes "added\t$kind\t$master\t$name"
        continue
    }
    dict set seen $name 1
    lassign [dict get $start_cells $name] old_master x y orient
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} { dict incr counts $kind,moved }
    if {$master ne $old_master} { dict incr counts $kind,resized }
}
dict for {name entry} $start_cells {
    if {[dict exists $seen $name]} continue
    set kind [expr {[lindex $entry 0] in $fill_masters ? "fill" : "logic"}]
    dict incr counts $kind,removed
    puts $changes "removed\t$kind\t[lindex $entry 0]\t$name"
}
close $changes
foreach kind {logic fill} {
    note [format "%-5s cells: %4d added, %4d removed, %4d moved, %4d resized" $kind \
        [dict get $counts $kind,added] [dict get $counts $kind,removed] \
        [dict get $counts $kind,moved] [dict get $counts $kind,resized]]
}
if {[dict get $counts logic,moved] || [dict get $counts fill,moved] || [dict get $counts logic,resized]} {
    utl::error FLW 805 "start cells moved or resized"
}

# Worst new paths, routed
report_checks -through $eco_pins -path_delay max -corner slow -fields {fanout cap slew} -digits 3 \
    > $::env(REPORT_DIR)/setup.rpt
report_checks -through $eco_pins -path_delay min -corner fast -fields {fanout cap slew} -digits 3 \
    > $::env(REPORT_DIR)/hold.rpt
close $report
write_db $::env(OUTPUT_ODB)
if {!$timing_met} { utl::error FLW 806 "new paths miss timing after mending" }
