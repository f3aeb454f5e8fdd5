# ==============================================================================
# eco_paths.tcl - ECO timing of given start and end pairs
# ==============================================================================

# Corners, libraries and constraints of the ECO script
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) { read_liberty -corner slow $library }
foreach library $::env(FAST_LIB_FILES) { read_liberty -corner fast $library }
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# As in the ECO's rounds: a DEF of the loaded database, extracted by the
# hand-off's script in the open tool
set folder $::env(REPORT_DIR)/extract
file mkdir $folder
write_def $folder/eco.def
set ::env(DEF_FILE) $folder/eco.def
set ::env(LEF_FILES) $::env(ECO_LEF_FILES)
set ::env(SPEF_DIR) $folder
exec $::env(ECO_EXTRACT_EXE) -no_splash -no_init -exit -threads $::env(ECO_EXTRACT_THREADS) \
    [file dirname [info script]]/extract_corner.tcl > $folder/extract.log 2>@1
foreach corner {slow fast} {
    read_spef -corner $corner $folder/darbuka_$corner.spef
}
file delete $folder/eco.def

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

# A register start is taken from its clock pin through the named output, so
# that paths through its asynchronous reset arc are left out.
proc start_options {name} {
    set port [get_ports -quiet $name]
    if {[llength $port]} { return [list -from $port] }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { utl::error FLW 830 "no start pin $name" }
    list -from [get_cells -of_objects $pin] -through $pin
}

proc worst_slack {delay corner start end} {
    set pin [get_pins -quiet $end]
    if {![llength $pin]} { utl::error FLW 831 "no end pin $end" }
    set paths [find_timing_paths {*}[start_options $start] -to $pin -path_delay $delay -corner $corner \
        -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return none }
    set worst [lindex [lsort -real [lmap path $paths { get_property $path slack }]] 0]
    format %.6f $worst
}

set input [open $::env(PATHS_FILE)]
set output [open $::env(TIMED_FILE) w]
set header [gets $input]
if {$header ne [join {check corner endpoint startpoint} \t]} {
    utl::error FLW 832 "$::env(PATHS_FILE) has the header $header"
}
puts $output [join {check corner endpoint startpoint slack} \t]
while {[gets $input line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 4} { utl::error FLW 833 "unparsed line in $::env(PATHS_FILE): $line" }
    lassign $fields check corner endpoint startpoint
    set delay [dict get {setup max hold min} $check]
    puts $output [join [list $check $corner $endpoint $startpoint \
        [worst_slack $delay $corner $startpoint $endpoint]] \t]
}
close $input
close $output
