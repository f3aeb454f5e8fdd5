# ==============================================================================
# report_timing.tcl - setup paths of a placed database at the slow corner
# ==============================================================================

foreach library $::env(LIB_FILES) { read_liberty $library }
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pin} -digits 3
report_checks -path_delay max -through [get_pins -hierarchical */A_DOUT*] -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
