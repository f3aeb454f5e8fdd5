# ==============================================================================
# narrowing_slack.tcl - routed setup slack of the narrowing stage
# ==============================================================================

foreach library $::env(LIB_FILES) { read_liberty $library }
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# Narrowing stage: VRF input register to broadcast register, which a later
# rounding change must fit into without moving the loop
set from [get_cells {u_vrf.collect_q*}]
set to   [get_cells {u_vrf.bcast_q*}]
if {[llength $from] != 24 || [llength $to] == 0} {
    utl::error FLW 990 "found [llength $from] VRF input and [llength $to] broadcast register cells"
}
report_checks -path_delay max -from $from -to $to -fields {slew cap fanout} -digits 3
set paths [find_timing_paths -path_delay max -from $from -to $to]
if {[llength $paths] == 0} { utl::error FLW 991 "no timed path through the narrowing stage" }
puts [format "narrowing stage slack %.3f ns" [get_property [lindex $paths 0] slack]]
