# ==============================================================================
# post_cts.tcl - SRAM clocks, port budgets and timing repair behind the tree
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clocks ahead of their read registers
# ------------------------------------------------------------------------------

# Clock to A_DOUT takes up to 5.45 ns at the slow corner, which leaves the read
# register little of the period, while the address and data into an SRAM have
# nanoseconds to spare. Each SRAM clock pin therefore gets a buffer of its own,
# fed from the lowest tree net with a free slot that brings the pin at least
# SRAM_CLOCK_LEAD ahead of the bank's earliest read register. The buffer stands
# beside the driver of that net, so that the long wire to the bank loads only
# the buffer: hung on the tree net itself, the wire slowed every register
# below it by up to 0.35 ns.
set ::clock_tree_built 1
read_sdc $::env(DARBUKA_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc sta_name {inst} {
    return [string map [list "\\" ""] [$inst getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc tree_parent {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        return NULL
    }
    return [[$driver findITerm A] getNet]
}

proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
    }
    return $loads
}

proc clock_arrival {name pin} {
    return [get_property [get_pins "$name/$pin"] arrival_max_rise]
}

set sram_lead   $::env(SRAM_CLOCK_LEAD)

# The parameter bank's macro is 0.11 ns slower to A_DOUT than a coefficient
# bank's, so a speed grade may give it a lead of its own.
set param_lead $sram_lead
if {[info exists ::env(PARAM_SRAM_CLOCK_LEAD)]} { set param_lead $::env(PARAM_SRAM_CLOCK_LEAD) }
set sram_levels 6
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set srams {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} { lappend srams $inst }
}
set buffered 0
foreach inst $srams {
    set name [sta_name $inst]
    set prefix [string range $name 0 end-[string length .u_bank.u_macro]]
    set lead_goal [expr {$prefix eq "u_param" ? $param_lead : $sram_lead}]
    set earliest ""
    foreach cell [get_cells "$prefix.read_q*"] {
        if {![string match sg13g2_*df* [get_property $cell ref_name]]} continue
        set arrival [clock_arrival [get_full_name $cell] CLK]
        if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
    }
    if {$earliest eq ""} { utl::error FLW 980 "$name has no read register" }

    # Own buffer between the tree and the bank
    set pin [$inst findITerm A_CLK]
    set leaf [$pin getNet]
    set net $leaf
    set label "sram_clock_[string map {[ _ ] {} . _} $prefix]"
    set buffer [odb::dbInst_create $block $buffer_master ${label}_buffer]
    set output [odb::dbNet_create $block ${label}_net]
    $output setSigType CLOCK
    $pin disconnect
    $pin connect $output
    [$buffer findITerm X] connect $output
    set input [$buffer findITerm A]

    # Climb until the bank leads by enough, keeping the best net seen
    set best NULL
    set best_lead -1.0
    for {set levels 1} {$levels <= $sram_levels} {incr levels} {
        set net [tree_parent $net]
        if {$net eq "NULL"} break
        if {[load_count $net] >= 8} continue
        $input disconnect
        $input connect $net
        set location [[net_driver $net] getLocation]
        $buffer setLocation [lindex $location 0] [lindex $location 1]
        $buffer setPlacementStatus PLACED
        estimate_parasitics -placement
        set lead [expr {$earliest - [clock_arrival $name A_CLK]}]
        if {$lead > $best_lead} {
            set best $net
            set best_lead $lead
            set best_levels $levels
        }
        if {$lead >= $lead_goal} break
    }
    if {$best eq "NULL"} { utl::error FLW 981 "$name: no tree net with a free slot above it" }
    $input disconnect
    $input connect $best
    set location [[net_driver $best] getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setDoNotTouch 1

    # The tree gave the bank a leaf buffer of its own, now without a load
    set leaf_driver [net_driver $leaf]
    if {[load_count $leaf] == 0 && $leaf_driver ne "NULL"} {
        odb::dbInst_destroy $leaf_driver
        odb::dbNet_destroy $leaf
    }
    if {$best_lead < $lead_goal} {
        utl::warn FLW 982 [format "%s: best lead %.3f ns, under %.2f" $name $best_lead $lead_goal]
    }
    utl::info FLW 983 [format "%s: clock buffer fed %d levels up from %s, %.3f ns ahead" \
        $name $best_levels [$best getName] $best_lead]
    incr buffered
}
global_connect
estimate_parasitics -placement
utl::info FLW 986 "$buffered SRAM clock buffers placed"

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every input port must meet a buffer first. Placement repair folded the one of
# s_coef_tvalid into logic, and setup repair removes those of scan inputs whose
# flop lies near the pin, so missing ones are put back and all are kept.
proc lone_buffer {net} {
    set buffer NULL
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_antenna* $master]} continue
        if {$buffer ne "NULL" || ![string match sg13g2_buf_* $master]} { return NULL }
        set buffer $inst
    }
    return $buffer
}

set restored 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set buffer [lone_buffer $net]
    if {$buffer eq "NULL"} {
        set name [string map {[ _ ] {}} [$bterm getName]]
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
            -buffer_name port_buffer_$name -net_name port_buffered_$name
        set buffer [lone_buffer $net]
        if {$buffer eq "NULL"} { utl::error FLW 984 "no buffer at port [$bterm getName]" }
        utl::info FLW 985 "buffer [$buffer getName] put back at port [$bterm getName]"
        incr restored
    }
    $buffer setDoNotTouch 1
}
utl::info FLW 987 "$restored input port buffers put back"

# With PORT_BUFFER_REACH above 0, the buffers of all signal ports are fixed
# beside their pins as well.
if {[info exists ::env(PORT_BUFFER_REACH)] && $::env(PORT_BUFFER_REACH) > 0} {
    uplevel #0 [list source [file join [file dirname [file normalize [info script]]] pin_buffers.tcl]]
}

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The port delays count from the mean clock arrival, which the constraints
# find only once the tree stands, so they are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(DARBUKA_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
