# ==============================================================================
# parasitics.tcl - extraction at the slow, typical and fast RC corners
# ==============================================================================

# Cut resistance in ohms, as the technology LEF states it. The platform's RC
# settings of the flow use a tenth of these values.
set cut_resistance {
    Cont     22.0
    Via1     20.0
    Via2     20.0
    Via3     20.0
    Via4     20.0
    TopVia1   4.0
    TopVia2   2.2
}

# The kit's rules hold one nominal model. Max and min RC scale its
# capacitance by 1.12 and 0.88, as the sign-off extraction does, and keep the
# resistance.
set rc_scale {
    slow  1.12
    typ   1.00
    fast  0.88
}

# Copy of a nominal SPEF with every capacitance multiplied out to nine digits,
# so that the unit line stays 1 PF and a reader needs no scale of its own
proc scale_spef {source target scale} {
    set in [open $source r]
    set out [open $target w]
    fconfigure $in -buffersize 1048576
    fconfigure $out -buffersize 1048576
    set section header
    set unit_found 0
    while {[gets $in line] >= 0} {
        switch -glob -- $line {
            {\*D_NET *} {
                set split [string last " " $line]
                set total [string range $line [expr {$split + 1}] end]
                set line "[string range $line 0 $split][format %.9g [expr {$total * $scale}]]"
                set section net
            }
            {\*CAP} { set section cap }
            {\*CONN} - {\*RES} - {\*END} { set section net }
            {\*C_UNIT *} {
                if {$line ne "*C_UNIT 1 PF"} { utl::error FLW 994 "$source has the unit line $line" }
                set unit_found 1
            }
            default {
                if {$section eq "cap" && $line ne ""} {
                    set split [string last " " $line]
                    set value [string range $line [expr {$split + 1}] end]
                    set line "[string range $line 0 $split][format %.9g [expr {$value * $scale}]]"
                }
            }
        }
        puts $out $line
    }
    close $in
    close $out
    if {!$unit_found} { utl::error FLW 995 "$source has no unit line *C_UNIT 1 PF" }
}

# Extraction of the loaded layout into NAME_slow.spef, NAME_typ.spef and
# NAME_fast.spef. The cut resistances are put back afterwards, so that a
# database written later keeps the technology as it was read.
proc write_corner_spefs {directory name} {
    set tech [ord::get_db_tech]
    set saved {}
    dict for {layer ohms} $::cut_resistance {
        set object [$tech findLayer $layer]
        lappend saved $object [$object getResistance]
        $object setResistance $ohms
    }
    if {![info exists ::process_corner_defined]} {
        define_process_corner -ext_model_index 0 X
        set ::process_corner_defined 1
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    foreach {object ohms} $saved { $object setResistance $ohms }

    set nominal $directory/${name}_typ.spef
    write_spef $nominal
    dict for {corner scale} $::rc_scale {
        if {$corner eq "typ"} continue
        set start [clock milliseconds]
        scale_spef $nominal $directory/${name}_$corner.spef $scale
        utl::info FLW 996 [format "%s_%s.spef written, capacitance x%s, %.1f s" $name $corner $scale \
            [expr {([clock milliseconds] - $start) / 1000.0}]]
    }
}
