# ==============================================================================
# model_readback.tcl - port slack of one timing model in a top
# ==============================================================================

read_liberty $::env(MODEL_FILE)
read_liberty $::env(CELL_LIB)
set model [file rootname [file tail $::env(MODEL_FILE)]]
set cell [lindex [get_lib_cells $model/darbuka] 0]
if {$cell eq ""} { error "$::env(MODEL_FILE) holds no cell darbuka" }

# ------------------------------------------------------------------------------
# Top of one instance
# ------------------------------------------------------------------------------

set ports {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    set range ""
    if {[$port is_bus]} {
        set bits {}
        set members [$port member_iterator]
        while {[$members has_next]} {
            regexp {\[(\d+)\]$} [get_name [$members next]] -> bit
            lappend bits $bit
        }
        $members finish
        set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend ports [list $direction $range [get_name $port]]
}
$iterator finish

set netlist [open $::env(TOP_FILE) w]
puts $netlist "module darbuka_top ([join [lmap port $ports { lindex $port 2 }] {, }]);"
foreach port $ports { puts $netlist "  [lindex $port 0] [lindex $port 1][lindex $port 2];" }
puts $netlist "  darbuka u_block ([join [lmap port $ports { format .%s(%s) [lindex $port 2] [lindex $port 2] }] {, }]);"
puts $netlist "endmodule"
close $netlist
read_verilog $::env(TOP_FILE)
link_design darbuka_top

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The port budgets count from the arrival at the block's reference register,
# which the model does not carry. Every port delay is moved by that arrival,
# so that the chip's registers are clocked with the block's: input delays
# grow and output delays shrink, by the late arrival for -max and the early
# one for -min.
set arrivals $::env(REFERENCE_ARRIVALS)

proc at_chip {direction words} {
    set clock ""
    set side ""
    set at -1
    foreach word $words {
        if {$word in {-min -max}} { set side $word }
    }
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$word eq "-clock"} {
            set clock [get_name [lindex [get_clocks [lindex $words [incr index]]] 0]]
        } elseif {$word eq "-reference_pin"} {
            error "a port delay of the top has a reference pin"
        } elseif {$at < 0 && [string is double -strict $word]} {
            set at $index
        }
    }
    if {$clock eq "" || $side eq "" || $at < 0} {
        error "port delay '$words' names no clock, no -min or -max, or no value"
    }
    if {![dict exists $::arrivals $clock $side]} { error "no reference arrival of $clock for $side" }
    set shift [dict get $::arrivals $clock $side]
    if {$direction eq "output"} { set shift [expr {-$shift}] }
    lreplace $words $at $at [expr {[lindex $words $at] + $shift}]
}

rename set_input_delay block_set_input_delay
rename set_output_delay block_set_output_delay
proc set_input_delay {args} { block_set_input_delay {*}[at_chip input $args] }
proc set_output_delay {args} { block_set_output_delay {*}[at_chip output $args] }

# The derates stay on. The model's delay arcs are nominal and take them here,
# as at the chip, while its check arcs already hold the derated paths.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Worst slack at each port
# ------------------------------------------------------------------------------

proc worst {side direction port} {
    set point [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks [lmap path [find_timing_paths -path_delay $side $point $port -group_path_count 1] {
        get_property $path slack
    }]
    if {![llength $slacks]} { return none }
    format %+.4f [tcl::mathfunc::min {*}$slacks]
}

set lines [list "model $::env(MODEL_FILE)" "sdc $::env(SDC_FILE)"]
dict for {clock sides} $arrivals {
    lappend lines [format "arrival %s %.6f %.6f" $clock [dict get $sides -min] [dict get $sides -max]]
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] { lappend clock_ports [get_full_name $pin] }
}
foreach port [lsort -dictionary -index 0 [lmap port [get_ports *] { list [get_full_name $port] $port }]] {
    lassign $port name object
    if {$name in $clock_ports} continue
    set direction [get_property $object direction]
    if {$direction ni {input output}} { error "port $name is $direction" }
    lappend lines "port $name $direction [worst max $direction $object] [worst min $direction $object]"
}
lappend lines end

# Written whole or not at all
set report [open $::env(REPORT_FILE).new w]
puts $report [join $lines \n]
close $report
file rename -force $::env(REPORT_FILE).new $::env(REPORT_FILE)
