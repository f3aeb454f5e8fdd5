# ==============================================================================
# timing_model.tcl - timing model and constraints of one corner and mode
# ==============================================================================

# One corner a session: with several loaded, the fast model takes the slow
# corner's clock to output and hides hold misses at the chip.
foreach library $::env(LIB_FILES) { read_liberty $library }
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# Port delays count from the mean clock arrival of the built tree.
set ::clock_tree_built 1

# The mode shift constraints give every input a driving cell whatever
# DARBUKA_IDEAL_DRIVE says, and no command takes one off again. For an
# ideal-drive model the command is skipped while the constraints are read.
if {[info exists ::env(DARBUKA_IDEAL_DRIVE)]} {
    rename set_driving_cell set_driving_cell_kept
    proc set_driving_cell {args} {}
}
read_sdc $::env(SDC_FILE)
if {[info exists ::env(DARBUKA_IDEAL_DRIVE)]} {
    rename set_driving_cell {}
    rename set_driving_cell_kept set_driving_cell
}
set_propagated_clock [all_clocks]

# The constraints as the chip reads them, with every arrival written out
if {[info exists ::env(SDC_OUT)]} {
    write_sdc -no_timestamp $::env(SDC_OUT)
}

if {[info exists ::env(MODEL_FILE)]} {
    write_timing_model -library_name [file rootname [file tail $::env(MODEL_FILE)]] $::env(MODEL_FILE)
}
