# ==============================================================================
# final_timing.tcl - routed slack by corner
# ==============================================================================

# Worst slack and the sum of the missed slacks of one corner, from the
# endpoint lines of report_checks
proc corner_slack {corner delay file} {
    report_checks -corner $corner -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1 -format end -digits 4 > $file
    set stream [open $file]
    set text [read $stream]
    close $stream
    set worst ""
    set total 0.0
    foreach {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    if {$worst eq ""} { utl::error FLW 961 "no endpoints reported at corner $corner ($delay)" }
    list $worst $total
}

set report [open $::env(REPORTS_DIR)/6_corners.rpt w]
puts $report [format "%-8s %-6s %10s %10s" corner check worst_ns tns_ns]
foreach corner $::env(CORNERS) {
    foreach {delay check} {max setup min hold} {
        set endpoints $::env(REPORTS_DIR)/6_endpoints_${corner}_$check.rpt
        lassign [corner_slack $corner $delay $endpoints] worst total
        set line [format "%-8s %-6s %10.3f %10.3f" $corner $check $worst $total]
        puts $report $line
        puts $line
    }
}
close $report
