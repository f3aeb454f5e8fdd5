# ==============================================================================
# spare_report.tcl - spare cells of a final layout
# ==============================================================================

read_db $::env(ODB_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Planned cells
# ------------------------------------------------------------------------------

# The island list written when the islands went in: island, centre, cell and
# type. Every cell must still stand, with its type.
set stream [open $::env(ISLAND_FILE)]
set header [gets $stream]
if {$header ne [join {island x_um y_um cell master} \t]} { utl::error FLW 850 "$::env(ISLAND_FILE) is not an island list" }
set planned {}
while {[gets $stream line] >= 0} {
    if {[llength [split $line \t]] != 5} { utl::error FLW 851 "unparsed line: $line" }
    lassign [split $line \t] island x y cell master
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} { utl::error FLW 852 "spare $cell of island $island is gone" }
    if {[[$inst getMaster] getName] ne $master} { utl::error FLW 853 "spare $cell is [[$inst getMaster] getName], planned $master" }
    lappend planned [list $island $cell]
}
close $stream
if {![llength $planned]} { utl::error FLW 854 "$::env(ISLAND_FILE) lists no cell" }

# ------------------------------------------------------------------------------
# Clock and scan of the spare flops
# ------------------------------------------------------------------------------

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Hold repair puts buffers and delay cells on shift paths, and setup repair
# may split a flop's output into a pair of inverters, so a chain is followed
# through them. An odd count of inverters would invert the chain's data.
proc passes_through {inst} {
    regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [[$inst getMaster] getName]
}

proc inverts {inst} {
    string match sg13g2_inv_* [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach pin {X Y} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc scan_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set source [driver $net]
        if {$source eq "NULL"} { return "" }
        set inst [$source getInst]
        if {[[$source getMTerm] getName] eq "Q"} { return [expr {$inverted ? "" : "flop"}] }
        if {[string match scan_in_buffer_* [$inst getName]]} { return [expr {$inverted ? "" : "port"}] }
        if {![passes_through $inst]} { return "" }
        set inverted [expr {$inverted ^ [inverts $inst]}]
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc scan_sink {net {inverted 0} {depth 0}} {
    if {$depth >= 8 || $net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} { return flop }
        if {[string match scan_out_buffer_* [$inst getName]] && !$inverted} { return port }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![passes_through $inst]} continue
        set found [scan_sink [output_net $inst] [expr {$inverted ^ [inverts $inst]}] [expr {$depth + 1}]]
        if {$found ne ""} { return $found }
    }
    return ""
}

# A spare flop's leaf is followed up through the tree's buffers and inverters
# to the clk port. A clock gate on the way makes the leaf gated, and another
# port makes it another clock. Any other driver or an open pin leaves the leaf
# undecided. Each of these fails.
proc leaf_root {net} {
    set stages 0
    set gates {}
    while {$stages < 32} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} continue
            if {[$bterm getName] ne "clk"} { return [list "other clock" $stages "from port [$bterm getName]"] }
            if {[llength $gates]} { return [list gated $stages "below [join $gates {, }]"] }
            return [list free-running $stages ""]
        }
        set source [driver $net]
        if {$source eq "NULL"} { return [list undecided $stages "[$net getName] has no driver"] }
        set inst   [$source getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
            set pin A
        } elseif {[regexp {^sg13g2_s?lgcp_[0-9]+$} $master]} {
            lappend gates [$inst getName]
            set pin CLK
        } else {
            return [list undecided $stages "driven by [$inst getName] ($master)"]
        }
        set input [$inst findITerm $pin]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [list undecided $stages "[$inst getName]/$pin is open"] }
        set net [$input getNet]
        incr stages
    }
    return [list undecided $stages "more than 32 stages"]
}

# A flop is clocked when its clock net is a tree net, and in a chain when a
# flop or a scan input buffer drives its scan input and its output reaches
# another flop's scan input or a scan output buffer. Every other input of a
# spare must be tied.
set flops 0
set clocked 0
set chained 0
set free_running 0
set leaves {}
set tie_cells [dict create]
set failed {}
foreach entry $planned {
    set inst [$block findInst [lindex $entry 1]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
        set net [$iterm getNet]
        set source "NULL"
        if {$net ne "NULL"} { set source [driver $net] }
        if {$source eq "NULL" || ![string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
            lappend failed "[$inst getName]/[[$iterm getMTerm] getName]: not tied"
        } else {
            dict set tie_cells [[$source getInst] getName] [[$source getInst] getMaster]
        }
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} continue
    incr flops
    set net [$clock getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [driver $net] ne "NULL"} {
        incr clocked
    } else {
        lappend failed "[$inst getName]: not on the clock tree"
    }
    if {$net eq "NULL"} {
        set leaf [list undecided 0 "clock pin open"]
        set leaf_name -
    } else {
        set leaf [leaf_root $net]
        set leaf_name [$net getName]
    }
    lassign $leaf state stages reason
    lappend leaves [list [$inst getName] $leaf_name $stages $state]
    if {$state eq "free-running"} {
        incr free_running
    } else {
        lappend failed "[$inst getName]: leaf $leaf_name $state, $reason"
    }
    if {[scan_source [[$inst findITerm SCD] getNet]] ne "" && [scan_sink [[$inst findITerm Q] getNet]] ne ""} {
        incr chained
    } else {
        lappend failed "[$inst getName]: not in a scan chain"
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set counts [dict create]
set area 0
set stream [open $::env(SPARE_FILE) w]
puts $stream [join {island x_um y_um cell master} \t]
proc spare_line {island inst} {
    set box [$inst getBBox]
    join [list $island [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]] \
        [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]] [$inst getName] [[$inst getMaster] getName]] \t
}
foreach entry $planned {
    lassign $entry island cell
    set inst [$block findInst $cell]
    set master [$inst getMaster]
    dict incr counts [$master getName]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    puts $stream [spare_line $island $inst]
}
# Ties that placement repair split off keep a name of its own and are
# counted, but only the islands' own ties are listed.
set ties [dict size $tie_cells]
dict for {name master} $tie_cells {
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {[regexp {^spare_(.*)_tie[0-9]+$} $name -> island]} { puts $stream [spare_line $island [$block findInst $name]] }
}
close $stream

set report [open $::env(REPORT_FILE) w]
puts $report "# Generated by flow/spare_report.tcl from $::env(ODB_FILE)"
puts $report [format "islands      %d" [llength [lsort -unique [lmap entry $planned { lindex $entry 0 }]]]]
puts $report [format "gates, flops %d" [llength $planned]]
puts $report [format "tie cells    %d" $ties]
puts $report [format "area         %.0f um2" [expr {$area / double($dbu * $dbu)}]]
puts $report [format "flops        %d, clocked %d, in chains %d, on free-running leaves %d" \
    $flops $clocked $chained $free_running]
dict for {master count} $counts { puts $report [format "  %-18s %4d" $master $count] }

# Clock leaf of each spare flop
puts $report [format "%-36s %-32s %6s  %s" "spare flop" "leaf net" stages leaf]
foreach line [lsort -index 0 $leaves] { puts $report [format "%-36s %-32s %6d  %s" {*}$line] }
foreach line $failed { puts $report "FAIL  $line" }
puts $report "spare report: [expr {[llength $failed] ? "failed" : "passed"}]"
close $report
if {[llength $failed]} { utl::error FLW 855 "[llength $failed] spares untied, off the tree, on a gated leaf or off the chains" }
