# ==============================================================================
# scan_stitch.tcl - scan chains stitched by location
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Spare islands go in first when SPARE_ISLANDS is 1, so that the chains take
# their flops. The hook runs inside a procedure, and the islands' script
# shares its variables between procedures.
if {[info exists ::env(SPARE_ISLANDS)] && $::env(SPARE_ISLANDS)} {
    uplevel #0 [list source [file join [file dirname [file normalize [info script]]] spare_islands.tcl]]
}

# The port at the root of a clock net, through buffers and clock gates.
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set net "NULL"
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set net [$input getNet]
                break
            }
        }
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

proc net_of {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# ------------------------------------------------------------------------------
# Flops by domain
# ------------------------------------------------------------------------------

set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $root]} {
        utl::error FLW 931 "scan flop [$inst getName] has clock root '$root'"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $root [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# A serpentine over bands of rows: alternate bands run west to east and back,
# so that neighbours in a chain are neighbours on the die.
set band 60.0
proc serpentine {flops band} {
    set keyed {}
    foreach flop $flops {
        lassign $flop x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along {*}$flop]
    }
    lmap flop [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $flop 4 }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# A buffer beside a port, like those that the flow gives the other ports
proc port_buffer {block name near} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    $buffer setLocation {*}[$near getLocation]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc stitch {block chain flops} {
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    if {$input_port eq "NULL" || $output_port eq "NULL"} {
        utl::error FLW 932 "no scan ports for chain $chain"
    }
    set input_net [$input_port getNet]
    if {$input_net eq "NULL"} {
        set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input_port connect $input_net
    }
    set buffer [port_buffer $block "scan_in_buffer_$chain" [lindex $flops 0]]
    [$buffer findITerm A] connect $input_net
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm X] connect $previous

    foreach inst $flops {
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
        $scan_data connect $previous
        set previous [net_of $block [$inst findITerm Q] "[$inst getName]_scan_q"]
    }

    # The RTL ties the scan outputs low until the chains are stitched.
    set tied [$output_port getNet]
    if {$tied ne "NULL"} {
        $output_port disconnect
        foreach iterm [$tied getITerms] {
            set cell [$iterm getInst]
            if {[string match sg13g2_tie* [[$cell getMaster] getName]]
                && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
                odb::dbInst_destroy $cell
                odb::dbNet_destroy $tied
                break
            }
        }
    }
    set buffer [port_buffer $block "scan_out_buffer_$chain" [lindex $flops end]]
    [$buffer findITerm A] connect $previous
    set output_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
    [$buffer findITerm X] connect $output_net
    $output_port connect $output_net
}

set core_flops [serpentine [dict get $domains clk] $band]
set chains 19
set count [llength $core_flops]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]
    stitch $block $chain [lrange $core_flops $first $last]
}
stitch $block 19 [serpentine [dict get $domains pclk] $band]

global_connect
utl::info FLW 933 "scan chains: $count clk flops in $chains chains, [llength [dict get $domains pclk]] pclk flops in chain 19"

# Port buffers go to their pins once the chains have theirs, when
# PORT_BUFFER_REACH is above 0.
if {[info exists ::env(PORT_BUFFER_REACH)] && $::env(PORT_BUFFER_REACH) > 0} {
    uplevel #0 [list source [file join [file dirname [file normalize [info script]]] pin_buffers.tcl]]
}
