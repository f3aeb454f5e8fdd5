# ==============================================================================
# speed_paths.tcl - endpoints of a layout below a slack limit
# ==============================================================================

foreach library $::env(LIB_FILES) { read_liberty $library }
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

set limit $::env(SLACK_LIMIT)
set check $::env(CHECK)
if {$check eq "setup"} {
    set side max
} elseif {$check eq "hold"} {
    set side min
} else {
    utl::error FLW 1101 "CHECK is '$check', not setup or hold"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Port delays count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The parasitics are read again, because the arrivals that the constraints ask
# for leave reduced net models behind that later constraints do not reach.
read_spef $::env(SPEF_FILE)

# ------------------------------------------------------------------------------
# Parasitic annotation
# ------------------------------------------------------------------------------

# A driver without parasitics is accepted only where its net has no load, as
# with the clock buffers that the tree kept without sinks.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation

if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    utl::error FLW 1102 "the parasitic annotation report cannot be read"
}
if {$partial > 0} { utl::error FLW 1103 "$partial drivers are partly annotated" }

set loaded {}
set listed 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    incr listed
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { utl::error FLW 1104 "unannotated driver $name is not found" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $ports] > 0} { lappend loaded $name }
}
if {$listed != $unannotated} {
    utl::error FLW 1105 "$unannotated unannotated drivers counted, $listed listed"
}
if {[llength $loaded] > 0} {
    utl::error FLW 1106 "[llength $loaded] unannotated drivers have loads, first [lindex $loaded 0]"
}

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

set timed 0
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_$side]
    if {$slack ne "INF" && abs($slack) < 1e6} { incr timed }
}
if {$timed == 0} { utl::error FLW 1107 "no $check check is timed" }
set worst [worst_slack -$side]

report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 4

# Worst path of each endpoint, kept once where an endpoint ends paths of two
# groups. The path ends of one search are freed by the next, and a pin
# arrival query was seen to crash the timer on the ones still held, so each
# path is read out at once and clock pins are queried after the searches.
set found {}
foreach group [sta::path_group_names] {
    foreach path_end [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1000000 \
                          -endpoint_path_count 1 -slack_max $limit] {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        if {[dict exists $found $endpoint] && [lindex [dict get $found $endpoint] 0] <= $slack} continue

        set points [get_property $path_end points]
        set start [lindex $points 0]
        set startpoint [get_full_name [get_property $start pin]]
        set start_arrival [get_property $start arrival]

        set pins [lmap pin [[$path_end path] pins] { get_full_name $pin }]
        set clock_pin [lindex $pins [expr {[lsearch -exact $pins $startpoint] + 1}]]
        if {$clock_pin eq "" || ![sta::is_clock [get_pins -quiet $clock_pin]]} { set clock_pin "" }

        # Cell arcs end on cell outputs, wire arcs on inputs and output ports.
        set cell 0.0
        set cells 0
        set wire 0.0
        set previous $start_arrival
        foreach point [lrange $points 1 end] {
            set arrival [get_property $point arrival]
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                set cell [expr {$cell + $arrival - $previous}]
                incr cells
            } else {
                set wire [expr {$wire + $arrival - $previous}]
            }
            set previous $arrival
        }

        dict set found $endpoint [list $slack $startpoint [string map {" " _} $group] \
                                      [sta::time_sta_ui [$path_end data_arrival_time]] $cell $wire $cells \
                                      [sta::time_sta_ui [$path_end target_clk_delay]] $clock_pin \
                                      [$path_end is_path_delay] $start_arrival]
    }
}

# Launch latency at the clock pin ahead of the startpoint, with clock to
# output as the first cell arc. A port start has its external delay instead.
set rows {}
dict for {endpoint entry} $found {
    lassign $entry slack startpoint group data cell wire cells capture clock_pin bound start_arrival
    set launch 0.0
    set external 0.0
    if {$clock_pin ne ""} {
        set launch [get_property [get_pins $clock_pin] arrival_${side}_rise]

        # A bound set with -ignore_clock_latency launches at zero latency.
        if {$bound && $start_arrival < $launch} { set launch 0.0 }
        set cell [expr {$cell + $start_arrival - $launch}]
        incr cells
    } else {
        set external $start_arrival
    }
    lappend rows [format "path %+.4f %s %s %s %.4f %.4f %.4f %d %.4f %.4f %.4f" $slack $endpoint $startpoint \
                      $group $data $cell $wire $cells $launch $capture $external]
}
set rows [lsort -real -index 1 $rows]
if {[llength $rows] > 0 && abs([lindex $rows 0 1] - $worst) > 1.05e-4} {
    utl::error FLW 1108 "worst $check path [lindex $rows 0 1] differs from the worst slack $worst"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set lines [list "def $::env(DEF_FILE)" "spef $::env(SPEF_FILE)" "sdc $::env(SDC_FILE)"]
foreach library $::env(LIB_FILES) { lappend lines "library $library" }
lappend lines "check $check" [format "limit %+.4f" $limit] "timed $timed" [format "worst %+.4f" $worst] \
    "listed [llength $rows]"
lappend lines {*}$rows end

# Written whole or not at all
if {[catch {
    set report [open $::env(REPORT_FILE).new w]
    puts $report [join $lines \n]
    close $report
    file rename -force $::env(REPORT_FILE).new $::env(REPORT_FILE)
} message]} {
    utl::error FLW 1109 "cannot write $::env(REPORT_FILE): $message"
}
