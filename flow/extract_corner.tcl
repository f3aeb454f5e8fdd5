# ==============================================================================
# extract_corner.tcl - parasitics of the slow, typical and fast RC corners
# ==============================================================================

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)

# Cut resistance in ohms, as the technology LEF states it. The platform's RC
# settings of the flow use a tenth of these values.
foreach {layer ohms} {
    Cont     22.0
    Via1     20.0
    Via2     20.0
    Via3     20.0
    Via4     20.0
    TopVia1   4.0
    TopVia2   2.2
} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ------------------------------------------------------------------------------
# Nominal extraction
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

set nominal $::env(SPEF_DIR)/darbuka_typ.spef
write_spef $nominal

# ------------------------------------------------------------------------------
# Max and min RC
# ------------------------------------------------------------------------------

# The kit's rules hold one nominal model. Max and min RC scale its capacitance
# by 1.12 and 0.88, as the sign-off extraction does, and keep the resistance.
# The scale goes into the unit line, so every value is written as extracted
# and the timer reads it scaled.
foreach {corner scale} {
    slow  1.12
    fast  0.88
} {
    set start [clock milliseconds]
    set in [open $nominal r]
    set out [open $::env(SPEF_DIR)/darbuka_$corner.spef w]
    set found 0
    while {[gets $in line] >= 0} {
        if {[string match {\*D_NET *} $line]} break
        if {$line eq "*C_UNIT 1 PF"} {
            puts $out "*C_UNIT $scale PF"
            set found 1
            break
        }
        puts $out $line
    }
    if {!$found} { utl::error FLW 995 "$nominal has no line *C_UNIT 1 PF ahead of its nets" }
    fcopy $in $out
    close $in
    close $out
    utl::info FLW 996 "darbuka_$corner.spef written, capacitance x$scale, [expr {([clock milliseconds] - $start) / 1000.0}] s"
}
