# ==============================================================================
# extract_corner.tcl - parasitics of the slow, typical and fast RC corners
# ==============================================================================

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)

source [file dirname [info script]]/parasitics.tcl
write_corner_spefs $::env(SPEF_DIR) darbuka
