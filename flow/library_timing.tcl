# ==============================================================================
# library_timing.tcl - worst slacks of a layout under given libraries
# ==============================================================================

foreach library $::env(LIB_FILES) { read_liberty $library }
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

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
# Reports
# ------------------------------------------------------------------------------

report_parasitic_annotation
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 4
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 4

set lines [list "def $::env(DEF_FILE)" "spef $::env(SPEF_FILE)" "sdc $::env(SDC_FILE)"]
foreach library $::env(LIB_FILES) { lappend lines "library $library" }

foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    if {abs($worst) > 1e6} { utl::error FLW 1001 "no $check check is timed" }
    lappend lines [format "worst %s %+.4f" $check $worst]

    # Up to five endpoints in each path group, so the five worst overall are among them
    set paths [lsort -real -index 0 [lmap path [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack] {
        list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
            [get_full_name [get_property $path startpoint]]
    }]]
    if {[llength $paths] < 5} { utl::error FLW 1002 "[llength $paths] $check endpoints found, 5 wanted" }
    if {abs([lindex $paths 0 0] - $worst) > 5e-5} {
        utl::error FLW 1003 "worst $check path [lindex $paths 0 0] differs from the worst slack $worst"
    }
    foreach row [lrange $paths 0 4] { lappend lines [format "%s %+.4f %s %s" $check {*}$row] }
}
lappend lines end

# Written whole or not at all
set report [open $::env(REPORT_FILE).new w]
puts $report [join $lines \n]
close $report
file rename -force $::env(REPORT_FILE).new $::env(REPORT_FILE)
