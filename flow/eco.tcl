# ==============================================================================
# eco.tcl - functional ECO on the routed database
# ==============================================================================

# The sign-off corners, and the same corners with the kit's own revision of
# the cell library, which new and touched paths must also meet
define_corners slow fast slow_kit fast_kit
foreach library $::env(SLOW_LIB_FILES) { read_liberty -corner slow $library }
foreach library $::env(FAST_LIB_FILES) { read_liberty -corner fast $library }
foreach library $::env(SLOW_KIT_LIB_FILES) { read_liberty -corner slow_kit $library }
foreach library $::env(FAST_KIT_LIB_FILES) { read_liberty -corner fast_kit $library }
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

# Slack that new and touched paths must keep, by check and corner: at the
# sign-off corners at least revision A's worst, at the kit library's corners
# at least zero, each plus the guard that covers the difference between this
# script's reading and sign-off's.
set targets [dict create \
    max,slow     [expr {$::env(ECO_SETUP_TARGET) + $::env(ECO_SETUP_GUARD)}] \
    min,fast     [expr {$::env(ECO_HOLD_TARGET) + $::env(ECO_HOLD_GUARD)}] \
    min,slow     $::env(ECO_HOLD_GUARD) \
    max,fast     $::env(ECO_SETUP_GUARD) \
    max,slow_kit $::env(ECO_SETUP_GUARD) \
    min,slow_kit $::env(ECO_HOLD_GUARD) \
    max,fast_kit $::env(ECO_SETUP_GUARD) \
    min,fast_kit $::env(ECO_HOLD_GUARD)]

proc update_objects {} {
    set ::eco_pins [get_pins -of_objects [get_cells [lmap name $::eco_cells { sta_name $name }]]]
    set ::touched [get_nets -quiet [lmap name $::eco_nets { sta_name $name }]]
    set ::eco_sta [dict create]
    foreach name $::eco_cells { dict set ::eco_sta [sta_name $name] 1 }
}

# Worst paths through new cells or touched start nets, one an endpoint
proc eco_paths {delay corner count {slack_max 1e9}} {
    find_timing_paths -through [concat $::eco_pins $::touched] -path_delay $delay -corner $corner \
        -group_path_count $count -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack
}

proc worst_path {delay corner through} {
    set paths [find_timing_paths -through $through -path_delay $delay -corner $corner \
        -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return {1e9 none} }
    set path [lindex [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]] 0 1]
    list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

# One line a check and corner, new paths and paths through touched start
# nets apart. Returns the checks and corners short of their target.
proc report_slack {label} {
    update_objects
    note "$label"
    set short {}
    dict for {key target} $::targets {
        lassign [split $key ,] delay corner
        lassign [worst_path $delay $corner $::eco_pins] new new_end
        lassign [expr {[llength $::touched] ? [worst_path $delay $corner $::touched] : {1e9 none}}] old old_end
        set flag [expr {min($new, $old) < $target ? "short" : "met"}]
        if {$flag eq "short"} {
            lappend short $key
            report_checks -through [concat $::eco_pins $::touched] -path_delay $delay -corner $corner \
                -fields {fanout cap slew} -digits 3
        }
        note [format "  %-5s %-9s new %8.3f  touched %8.3f  target %6.3f  %-5s %s" \
            [expr {$delay eq "max" ? "setup" : "hold"}] $corner $new $old $target $flag \
            [expr {$new <= $old ? $new_end : $old_end}]]
        dict set ::worst $key [expr {min($new, $old)}]
    }
    return $short
}

proc is_new {pin} { dict exists $::eco_sta [get_full_name [get_cells -of_objects $pin]] }

# A start net that carries new loads as well is given a buffer at its driver
# for the new loads, so that the start path sees one small input again. Only
# nets on which the short path goes on to a start cell are split.
proc isolate {path} {
    set block [ord::get_db_block]
    set points [lmap point [get_property $path points] { get_property $point pin }]
    set added {}
    for {set index 0} {$index < [llength $points] - 1} {incr index} {
        set driver [lindex $points $index]
        set load [lindex $points [expr {$index + 1}]]
        if {[get_property $driver direction] ne "output" || [is_new $driver] || [is_new $load]} continue
        set net [get_nets -of_objects $driver]
        set name [get_full_name $net]
        if {[dict exists $::isolated $name]} continue
        set loads {}
        foreach pin [get_pins -of_objects $net -filter "direction==input"] {
            if {[is_new $pin]} { lappend loads $pin }
        }
        if {![llength $loads]} continue
        set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
        if {$inst eq "NULL"} continue
        lassign [$inst getLocation] x y
        set count [incr ::isolations]
        set buffer [insert_buffer -load_pins $loads -buffer_cell $::isolation_buffer \
            -buffer_name ${::prefix}_split$count -net_name ${::prefix}_split_net$count \
            -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]]
        dict set ::isolated $name 1
        lappend ::eco_cells [get_full_name $buffer]
        lappend added [get_full_name $buffer]
        update_objects
    }
    return $added
}

# One step of mending. Start nets on short setup paths that carry new loads
# are split first; then new cells on the path are given the next larger
# drive, and a new end driver without one gets a buffer beside it. Hold
# misses get a delay cell ahead of the end pin. Start cells are never
# changed. Returns the instances changed or added.
proc mend {short} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set changed {}
    set buffers 0
    set splits 0
    set delays 0
    foreach key $short {
        lassign [split $key ,] delay corner
        if {$delay ne "max"} continue
        foreach path [eco_paths max $corner 50 [dict get $::targets $key]] {
            set added [isolate $path]
            incr splits [llength $added]
            lappend changed {*}$added
        }
    }
    foreach key $short {
        lassign [split $key ,] delay corner
        if {$delay ne "max"} continue
        foreach path [eco_paths max $corner 50 [dict get $::targets $key]] {
            set stuck ""
            set end [get_property $path endpoint]
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set name [get_full_name [get_cells -of_objects $pin]]
                if {$pin ne $end} { set stuck "" }
                if {![dict exists $::eco_sta $name]} continue
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    foreach candidate $::eco_cells {
                        if {[sta_name $candidate] eq $name} { set inst [$block findInst $candidate] }
                    }
                }
                if {$inst eq "NULL" || [$inst getName] in $changed} continue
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

            # A new cell with no stronger variant that drives the end pin gets
            # a buffer beside it, which then drives the wire to the end.
            if {$stuck ne "" && [$stuck getName] ni $changed} {
                lassign [$stuck getLocation] x y
                set buffer [insert_buffer -load_pins $end -buffer_cell $::setup_buffer \
                    -buffer_name ${::prefix}_drive[incr ::drives] -net_name ${::prefix}_drive_net$::drives \
                    -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]]
                set name [get_full_name $buffer]
                lappend ::eco_cells $name
                lappend changed $name [$stuck getName]
                incr buffers
            }
        }
        update_objects
    }
    foreach key $short {
        lassign [split $key ,] delay corner
        if {$delay ne "min"} continue
        foreach path [eco_paths min $corner 50 [dict get $::targets $key]] {
            set end [get_property $path endpoint]
            set cell [get_cells -of_objects $end]
            lassign [[$block findInst [get_full_name $cell]] getLocation] x y
            set buffer [insert_buffer -load_pins $end -buffer_cell $::hold_cell \
                -buffer_name ${::prefix}_hold[incr ::holds] -net_name ${::prefix}_hold_net$::holds \
                -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]]
            set name [get_full_name $buffer]
            lappend ::eco_cells $name
            lappend changed $name
            incr delays
        }
        update_objects
    }
    set changed [lsort -unique $changed]
    note "mend: $splits start nets split, [expr {[llength $changed] - $splits - $delays - $buffers}] new cells resized, $buffers buffers and $delays delay cells added"
    return $changed
}

# The ten worst new or touched paths of each check and corner, for the
# comparison with sign-off's reading of the same layout
proc write_readings {file} {
    set stream [open $file w]
    puts $stream [join {check corner slack endpoint startpoint} \t]
    dict for {key target} $::targets {
        lassign [split $key ,] delay corner
        set rows {}
        foreach path [eco_paths $delay $corner 20] {
            lappend rows [list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
                [get_full_name [get_property [lindex [get_property $path points] 0] pin]]]
        }
        set seen [dict create]
        foreach row [lsort -real -index 0 $rows] {
            lassign $row slack endpoint startpoint
            if {[dict exists $seen $endpoint] || [dict size $seen] == 10} continue
            dict set seen $endpoint 1
            puts $stream [join [list [expr {$delay eq "max" ? "setup" : "hold"}] $corner \
                [format %.4f $slack] $endpoint $startpoint] \t]
        }
    }
    close $stream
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

# Each corner is timed on its own RC corner's parasitics. They come from the
# hand-off's extraction script, run by the open tool on a DEF of the current
# layout, as sign-off extracts the final DEF: the router's own extraction of
# its database gave up to 2% more capacitance on some nets. The files of the
# last round stay, for a comparison with sign-off's.
set script_dir [file dirname [info script]]
proc extract {} {
    set folder $::env(REPORT_DIR)/extract
    file mkdir $folder
    write_def $folder/eco.def
    set ::env(DEF_FILE) $folder/eco.def
    set ::env(LEF_FILES) $::env(ECO_LEF_FILES)
    set ::env(SPEF_DIR) $folder
    exec $::env(ECO_EXTRACT_EXE) -no_splash -no_init -exit -threads $::env(ECO_EXTRACT_THREADS) \
        $::script_dir/extract_corner.tcl > $folder/extract.log 2>@1
    foreach {corner rc} {slow slow fast fast slow_kit slow fast_kit fast} {
        read_spef -corner $corner $folder/darbuka_$rc.spef
    }
    file delete $folder/eco.def
}

proc detail_route {label} {
    set drc $::env(REPORT_DIR)/${label}_drc.rpt
    detailed_route -output_drc $drc -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -verbose 1
    set stream [open $drc]
    set violations [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
    file copy -force $drc $::env(REPORT_DIR)/final_drc.rpt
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

set hold_cell        sg13g2_dlygate4sd3_1
set setup_buffer     sg13g2_buf_4
set isolation_buffer sg13g2_buf_4
set isolated   [dict create]
set isolations 0
set drives     0
set holds      0
set worst      [dict create]

estimate_parasitics -global_routing
set short [report_slack "global route"]
if {[llength $short]} {
    global_route -start_incremental
    set mended [mend $short]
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

extract
set short [report_slack routed]
for {set round 1} {$round <= $::env(ECO_ROUTED_ROUNDS) && [llength $short]} {incr round} {
    global_route -start_incremental
    set mended [mend $short]
    if {![llength $mended]} break
    place_edits $mended
    route_edits $mended
    set violations [detail_route mended$round]
    extract
    set short [report_slack "routed, mended $round"]
}
if {$violations} { utl::error FLW 803 "$violations routing violations left" }
write_readings $::env(REPORT_DIR)/readings.tsv
set timing_met 1
dict for {key slack} $worst {
    if {$slack < 0} { set timing_met 0 }
}
if {[llength $short]} { note "short of target after mending: $short" }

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
report_checks -through [concat $eco_pins $touched] -path_delay max -corner slow -fields {fanout cap slew} \
    -digits 3 -group_path_count 5 -endpoint_path_count 1 > $::env(REPORT_DIR)/setup.rpt
report_checks -through [concat $eco_pins $touched] -path_delay min -corner fast -fields {fanout cap slew} \
    -digits 3 -group_path_count 5 -endpoint_path_count 1 > $::env(REPORT_DIR)/hold.rpt

close $report
write_db $::env(OUTPUT_ODB)
if {!$timing_met} { utl::error FLW 806 "new or touched paths have negative slack after mending" }
