# ==============================================================================
# eco_metal.tcl - metal-only ECO on spare cells
# ==============================================================================

# The same corners as the ECO layout script: sign-off's cell library and the
# kit's own revision of it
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
set dbu    [$block getDbUnitsPerMicron]
set report [open $::env(REPORT_FILE) w]

proc note {text} {
    puts $::report $text
    flush $::report
    utl::info FLW 830 $text
}

proc sta_name {name} { string map [list "\\" ""] $name }

# Every cell of the start database, fill included, with its place
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] \
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

global_route -start_incremental
source $::env(PATCH_FILE)
foreach name [concat $eco_cells $eco_disconnected] {
    if {[$block findInst $name] eq "NULL"} { utl::error FLW 831 "patch names no cell $name" }
}
note "patch: [llength $eco_cells] spare cells taken, [llength $eco_disconnected] cells disconnected,\
    [llength $eco_nets] start nets with other pins"

# New nets and touched start nets are routed again, every other wire stays.
set routed_nets {}
foreach name $eco_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend routed_nets [$net getName] }
    }
}
set routed_nets [lsort -unique [concat $routed_nets $eco_nets]]
foreach name $routed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 832 "no net $name" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
note "route: [llength $routed_nets] nets routed again"

# ------------------------------------------------------------------------------
# Timing of the new and touched paths
# ------------------------------------------------------------------------------

# At the sign-off corners each check keeps revision A's worst slack, at the
# kit library's corners zero, each with the guard of the measured agreement.
# No cell can be added to mend a path, so a short path fails the run.
set targets [dict create \
    max,slow     [expr {$::env(ECO_SETUP_TARGET) + $::env(ECO_SETUP_GUARD)}] \
    min,fast     [expr {$::env(ECO_HOLD_TARGET) + $::env(ECO_HOLD_GUARD)}] \
    min,slow     $::env(ECO_HOLD_GUARD) \
    max,fast     $::env(ECO_SETUP_GUARD) \
    max,slow_kit $::env(ECO_SETUP_GUARD) \
    min,slow_kit $::env(ECO_HOLD_GUARD) \
    max,fast_kit $::env(ECO_SETUP_GUARD) \
    min,fast_kit $::env(ECO_HOLD_GUARD)]

set eco_pins [get_pins -of_objects [get_cells [lmap name $eco_cells { sta_name $name }]]]
set touched  [get_nets -quiet [lmap name $eco_nets { sta_name $name }]]
set through  [concat $eco_pins $touched]

proc eco_paths {delay corner count} {
    find_timing_paths -through $::through -path_delay $delay -corner $corner \
        -group_path_count $count -endpoint_path_count 1 -sort_by_slack
}

proc report_slack {label} {
    note $label
    set short {}
    dict for {key target} $::targets {
        lassign [split $key ,] delay corner
        set paths [eco_paths $delay $corner 1]
        if {![llength $paths]} { utl::error FLW 833 "no $delay path through the change at $corner" }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set flag [expr {$slack < $target ? "short" : "met"}]
        if {$flag eq "short"} { lappend short $key }
        note [format "  %-5s %-9s %8.3f  target %6.3f  %-5s %s" [expr {$delay eq "max" ? "setup" : "hold"}] \
            $corner $slack $target $flag [get_full_name [get_property $path endpoint]]]
    }
    return $short
}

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

estimate_parasitics -global_routing
report_slack "global route"

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# The router's own options come in DETAILED_ROUTE_ARGS, which must keep it
# from curing an antenna violation with a new diode.
set drc $::env(REPORT_DIR)/route_drc.rpt
detailed_route -output_drc $drc -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 \
    {*}$::env(DETAILED_ROUTE_ARGS)
set stream [open $drc]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
file copy -force $drc $::env(REPORT_DIR)/final_drc.rpt
note "route: $violations routing violations"

# A diode would be a new cell, so an antenna violation fails the run.
set antennas [check_antennas]
note "route: $antennas nets with antenna violations"

# Parasitics of each corner from the hand-off's extraction script, run by the
# open tool on a DEF of the layout, as sign-off extracts the final DEF
set folder $::env(REPORT_DIR)/extract
file mkdir $folder
write_def $folder/eco.def
set ::env(DEF_FILE) $folder/eco.def
set ::env(LEF_FILES) $::env(ECO_LEF_FILES)
set ::env(SPEF_DIR) $folder
exec $::env(ECO_EXTRACT_EXE) -no_splash -no_init -exit -threads $::env(ECO_EXTRACT_THREADS) \
    [file dirname [info script]]/extract_corner.tcl > $folder/extract.log 2>@1
foreach {corner rc} {slow slow fast fast slow_kit slow fast_kit fast} {
    read_spef -corner $corner $folder/darbuka_$rc.spef
}
file delete $folder/eco.def
set short [report_slack routed]
write_readings $::env(REPORT_DIR)/readings.tsv

report_checks -through $through -path_delay max -corner slow -fields {fanout cap slew} \
    -digits 3 -group_path_count 5 -endpoint_path_count 1 > $::env(REPORT_DIR)/setup.rpt
report_checks -through $through -path_delay min -corner fast -fields {fanout cap slew} \
    -digits 3 -group_path_count 5 -endpoint_path_count 1 > $::env(REPORT_DIR)/hold.rpt

# ------------------------------------------------------------------------------
# Comparison with the start database
# ------------------------------------------------------------------------------

# No cell is added, moved, resized or removed, fill included.
set changes [open $::env(REPORT_DIR)/changes.txt w]
set faults 0
set seen [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $start_cells $name]} {
        puts $changes "added\t[lindex $now 0]\t$name"
        incr faults
        continue
    }
    dict set seen $name 1
    if {$now ne [dict get $start_cells $name]} {
        puts $changes "changed\t[lindex $now 0]\t$name"
        incr faults
    }
}
dict for {name entry} $start_cells {
    if {![dict exists $seen $name]} {
        puts $changes "removed\t[lindex $entry 0]\t$name"
        incr faults
    }
}
foreach name $eco_cells { puts $changes "used\t[[[$block findInst $name] getMaster] getName]\t$name" }
foreach name $eco_disconnected { puts $changes "disconnected\t[[[$block findInst $name] getMaster] getName]\t$name" }
foreach name $routed_nets { puts $changes "rerouted\t$name" }
close $changes
note "cells: $faults added, removed, moved or resized; [llength $eco_cells] spares used,\
    [llength $eco_disconnected] disconnected; [llength $routed_nets] nets rerouted"

close $report
write_db $::env(OUTPUT_ODB)
if {$faults} { utl::error FLW 834 "$faults cells of the start database changed" }
if {$violations} { utl::error FLW 835 "$violations routing violations left" }
if {$antennas} { utl::error FLW 836 "$antennas nets break the antenna rules" }
if {[llength $short]} { utl::error FLW 837 "new or touched paths short of target: $short" }
