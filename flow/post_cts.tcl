# ==============================================================================
# post_cts.tcl - SRAM clocks, port budgets and timing repair behind the tree
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clocks ahead of the flops
# ------------------------------------------------------------------------------

# Clock to A_DOUT takes up to 5.45 ns at the slow corner, which leaves the read
# register little of the period, while the address and data into an SRAM have
# nanoseconds to spare. Each SRAM clock pin is therefore moved up the tree by
# two buffers, where the net above has a free slot under the fanout limit of 8.
# The nets further up lie far from the banks, and their wire took back more
# than the buffers gave.
proc tree_parent {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return NULL }
        return [[$driver findITerm A] getNet]
    }
    return NULL
}

proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
    }
    return $loads
}

set sram_levels 2
set moved 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm A_CLK]
    set target [$pin getNet]
    set levels 0
    while {$levels < $sram_levels} {
        set parent [tree_parent $target]
        if {$parent eq "NULL" || [load_count $parent] >= 8} break
        set target $parent
        incr levels
    }
    if {$levels == 0} {
        utl::warn FLW 981 "[$inst getName]: no free slot above its clock leaf"
        continue
    }
    $pin disconnect
    $pin connect $target
    utl::info FLW 982 "[$inst getName]: A_CLK moved $levels levels up to [$target getName]"
    incr moved
}
utl::info FLW 983 "$moved SRAM clock pins moved up the tree"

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
utl::info FLW 986 "$restored input port buffers put back"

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
