# ==============================================================================
# post_cts.tcl - revision F's SRAM clock chains, budgets and repair
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clocks ahead of their read registers
# ------------------------------------------------------------------------------

# At 5.55 ns the SRAM read leaves the read register almost nothing, so each
# SRAM clock pin must lead its bank's earliest read register by at least
# SRAM_CLOCK_LEAD (PARAM_SRAM_CLOCK_LEAD for the parameter bank). The tree's
# upper levels are often inverters, and the nets below them were too late for
# the parameter bank on some placements. Each pin is therefore fed by a chain
# of its own from a tree net with a free slot, at any height up to the root.
# A net of the opposite phase is tapped through an inverter as the first
# stage.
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

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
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

proc clock_arrival {name pin} {
    return [get_property [get_pins "$name/$pin"] arrival_max_rise]
}

proc pin_slew {name pin} {
    return [get_property [get_pins "$name/$pin"] slew_max_rise]
}

# Earliest clock at a bank's read registers, picked as the clock tree check
# picks them
proc earliest_read {prefix} {
    set earliest ""
    foreach cell [get_cells "$prefix.read_q*"] {
        if {![string match sg13g2_*df* [get_property $cell ref_name]]} continue
        set clock_pin [get_pins -of_objects $cell -filter "direction == input && is_clock"]
        set arrival [get_property $clock_pin arrival_max_rise]
        if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
    }
    return $earliest
}

# Tree nets above a pin, lowest first, each with its phase against the pin.
# The port's own net has no cell to stand beside and is left out.
proc tree_nets {net} {
    set nets {}
    set inverted 0
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            break
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL" || [net_driver $net] eq "NULL"} break
        lappend nets [list $net $inverted]
    }
    return $nets
}

proc pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc remove_chain {stages} {
    set nets {}
    foreach stage $stages {
        lappend nets [[output_iterm $stage] getNet]
        odb::dbInst_destroy $stage
    }
    foreach net $nets {
        if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
    }
}

# One stage a master, from the tap to the pin's net. The first two stand
# beside the tap's driver, the last beside the pin, and the others split the
# way between them evenly.
proc build_chain {label tap masters pin_net target} {
    set block [ord::get_db_block]
    set start [[net_driver $tap] getLocation]
    set count [llength $masters]
    set stages {}
    set input $tap
    set stage 0
    foreach master $masters {
        incr stage
        set inst [odb::dbInst_create $block $master ${label}_stage_$stage]
        if {$stage == $count} {
            set output $pin_net
        } else {
            set output [odb::dbNet_create $block ${label}_net_$stage]
            $output setSigType CLOCK
        }
        [$inst findITerm A] connect $input
        [output_iterm $inst] connect $output
        set fraction [expr {$stage <= 2 || $count <= 2 ? 0.0 : double($stage - 2) / ($count - 2)}]
        set x [expr {round([lindex $start 0] + $fraction * ([lindex $target 0] - [lindex $start 0]))}]
        set y [expr {round([lindex $start 1] + $fraction * ([lindex $target 1] - [lindex $start 1]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend stages $inst
        set input $output
    }
    return $stages
}

# Late arrivals at the loads of a net
proc load_arrivals {net} {
    set arrivals {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin "[sta_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
        lappend arrivals $pin [get_property [get_pins $pin] arrival_max_rise]
    }
    return $arrivals
}

# Loads that a chain has since taken off the net, such as a bank's leaf
# buffer, are passed over.
proc tree_delay {arrivals} {
    set delay 0.0
    foreach {name arrival} $arrivals {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set delay [expr {max($delay, [get_property $pin arrival_max_rise] - $arrival)}]
    }
    return $delay
}

# Latest clock at the registers of clk, banks left out as the clock tree
# check leaves them out
proc clock_registers {} {
    set pins {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        if {[string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]} continue
        lappend pins $pin
    }
    return $pins
}

proc latest_arrival {pins} {
    set latest 0.0
    foreach pin $pins { set latest [expr {max($latest, [get_property $pin arrival_max_rise])}] }
    return $latest
}

# Slew at the pin, or half the worst at a stage input if that is more. A
# stage's input slew costs only delay, which the lead counts already, and the
# estimate takes wires round the macros that the router leads through the
# channels.
proc chain_slew {stages name} {
    set slew [pin_slew $name A_CLK]
    foreach stage $stages {
        set slew [expr {max($slew, [pin_slew [sta_name $stage] A] / 2)}]
    }
    return $slew
}

set sram_lead   $::env(SRAM_CLOCK_LEAD)

# The parameter bank's macro is 0.11 ns slower to A_DOUT than a coefficient
# bank's, so a speed grade may give it a lead of its own.
set param_lead $sram_lead
if {[info exists ::env(PARAM_SRAM_CLOCK_LEAD)]} { set param_lead $::env(PARAM_SRAM_CLOCK_LEAD) }

# The slew goal leaves 0.05 ns for routing.
set slew_goal       [expr {$::env(BANK_CLOCK_SLEW) - 0.05}]
set stage_span      1000.0
set extra_stages    2
set buffer_master   [[ord::get_db] findMaster sg13g2_buf_16]
set dbu             [$block getDbUnitsPerMicron]

# The tree was balanced without the chains, so a chain may delay the loads of
# the net that it taps by at most tree_guard, and all chains together may
# delay the latest register, which counts into both skew and insertion delay,
# by at most latest_guard. The block's own step, with one buffer a bank,
# took 0.02 to 0.06 ns there on F's placements. The first stage is a small
# cell, since an inverter as large as the stages below loads a trunk net with
# 21 fF, and it drives only a full-size stage beside it.
set head_masters [list [[ord::get_db] findMaster sg13g2_buf_4] [[ord::get_db] findMaster sg13g2_inv_2]]
set tree_guard   0.02
set latest_guard 0.04
set tree_loads   [dict create]
set registers    [clock_registers]
set latest       [latest_arrival $registers]

set srams {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} { lappend srams $inst }
}
# The parameter bank goes first, since its lead is the hardest to reach.
set srams [lsort -command {apply {{a b} {
    expr {[string match u_param* [$b getName]] - [string match u_param* [$a getName]]}
}}} $srams]
set buffered 0
foreach inst $srams {
    set name [sta_name $inst]
    set prefix [string range $name 0 end-[string length .u_bank.u_macro]]
    set lead_goal [expr {$prefix eq "u_param" ? $param_lead : $sram_lead}]
    set earliest [earliest_read $prefix]
    if {$earliest eq ""} { utl::error FLW 980 "$name has no read register" }

    # Own net at the pin, fed by a chain
    set pin [$inst findITerm A_CLK]
    set leaf [$pin getNet]
    set label "sram_clock_[string map {[ _ ] {} . _} $prefix]"
    set pin_net [odb::dbNet_create $block ${label}_net]
    $pin_net setSigType CLOCK
    $pin disconnect
    $pin connect $pin_net
    set target [pin_location $pin]

    # Climb to the root. At each net the stage count with the most lead is
    # tried on the latest register, and of the nets that give the lead the one
    # that delays it least is kept, the lowest on a tie.
    set before [latest_arrival $registers]
    set best {}
    set best_lead -1.0
    set best_cost 0.0
    set stages {}
    set level 0
    foreach tap [tree_nets $leaf] {
        lassign $tap net inverted
        incr level
        if {[load_count $net] >= 8} continue
        if {![dict exists $tree_loads [$net getName]]} {
            dict set tree_loads [$net getName] [load_arrivals $net]
        }
        set start [[net_driver $net] getLocation]
        set distance [expr {(abs([lindex $start 0] - [lindex $target 0]) \
            + abs([lindex $start 1] - [lindex $target 1])) / double($dbu)}]
        set spans [expr {max(1, int(ceil($distance / $stage_span)))}]
        set counts {}
        for {set count 1} {$count <= $spans + 2 + $extra_stages} {incr count} { lappend counts $count }
        set choice {}
        foreach count $counts {
            set masters [lreplace [lrepeat $count $buffer_master] 0 0 [lindex $head_masters $inverted]]
            remove_chain $stages
            set stages [build_chain $label $net $masters $pin_net $target]
            estimate_parasitics -placement
            set slew [chain_slew $stages $name]
            set lead [expr {$earliest - [clock_arrival $name A_CLK]}]
            set delay [tree_delay [dict get $tree_loads [$net getName]]]
            if {$slew > $slew_goal || $delay > $tree_guard} continue
            if {$choice eq "" || $lead > [lindex $choice 1]} { set choice [list $masters $lead $slew $delay] }
        }
        if {$choice eq ""} continue
        lassign $choice masters lead slew delay
        remove_chain $stages
        set stages [build_chain $label $net $masters $pin_net $target]
        estimate_parasitics -placement
        set now [latest_arrival $registers]
        if {$now - $latest > $latest_guard} continue
        set cost [expr {$now - $before}]
        if {$lead >= $lead_goal} {
            if {$best_lead < $lead_goal || $cost < $best_cost - 0.001} {
                set best [list $net $masters $level]
                lassign [list $lead $slew $delay $cost] best_lead best_slew best_delay best_cost
            }
            if {$cost <= 0.001} break
        } elseif {$lead > $best_lead} {
            set best [list $net $masters $level]
            lassign [list $lead $slew $delay $cost] best_lead best_slew best_delay best_cost
        }
    }
    remove_chain $stages
    if {$best eq ""} { utl::error FLW 981 "$name: no tree net above it takes a chain" }
    lassign $best net masters level
    set stages [build_chain $label $net $masters $pin_net $target]
    foreach stage $stages { $stage setDoNotTouch 1 }

    # The tree gave the bank a leaf buffer of its own, now without a load
    set leaf_driver [net_driver $leaf]
    if {[load_count $leaf] == 0 && $leaf_driver ne "NULL"} {
        odb::dbInst_destroy $leaf_driver
        odb::dbNet_destroy $leaf
    }
    if {$best_lead < $lead_goal} {
        utl::warn FLW 982 [format "%s: best lead %.3f ns, under %.2f" $name $best_lead $lead_goal]
    }
    utl::info FLW 983 [format "%s: %d stage chain fed %d levels up from %s, %.3f ns ahead, slew %.3f, tree %+.3f, latest %+.3f" \
        $name [llength $stages] $level [$net getName] $best_lead $best_slew $best_delay $best_cost]
    incr buffered
}
global_connect
estimate_parasitics -placement
utl::info FLW 986 [format "%d SRAM clock chains placed, latest register %+.3f ns" \
    $buffered [expr {[latest_arrival $registers] - $latest}]]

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

# Power recovery
# Cells sized beyond what their paths need are brought back down on paths
# with slack, keeping the setup margin of the repair above.
if {$::env(TREE_RECOVER_POWER) > 0} {
    repair_timing -recover_power $::env(TREE_RECOVER_POWER) -setup_margin $::env(SETUP_SLACK_MARGIN)
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ------------------------------------------------------------------------------
# Bank clock lead
# ------------------------------------------------------------------------------

# The leads are measured again on the repaired and legalized tree, as the
# clock tree check measures them on the final layout. A lead under the check's
# limit, or a slew over BANK_CLOCK_SLEW, stops the flow at this stage rather
# than at sign-off.
set short 0
foreach inst $srams {
    set name [sta_name $inst]
    set prefix [string range $name 0 end-[string length .u_bank.u_macro]]
    switch -glob -- $prefix {
        g_lane*    { set limit $::env(BANK_CLOCK_LEAD) }
        u_param    { set limit $::env(PARAM_CLOCK_LEAD) }
        u_solution { set limit $::env(SOLUTION_CLOCK_LEAD) }
        default    { utl::error FLW 988 "$name is no known bank" }
    }
    set earliest [earliest_read $prefix]
    if {$earliest eq ""} { utl::error FLW 980 "$name has no read register" }
    set lead [expr {$earliest - [clock_arrival $name A_CLK]}]
    set slew [pin_slew $name A_CLK]
    set line [format "%s: lead %.3f ns, limit %.2f, slew %.3f ns, limit %.2f" \
        $name $lead $limit $slew $::env(BANK_CLOCK_SLEW)]
    if {$lead < $limit || $slew > $::env(BANK_CLOCK_SLEW)} {
        utl::warn FLW 989 $line
        incr short
    } else {
        utl::info FLW 992 $line
    }
}
if {$short} { utl::error FLW 993 "$short of [llength $srams] SRAM clocks miss their lead or slew" }
