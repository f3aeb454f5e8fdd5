# ==============================================================================
# reset_tree.tcl - buffer tree for the clk reset
# ==============================================================================

set block [ord::get_db_block]

proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------------
# Buffers behind the synchronizer
# ------------------------------------------------------------------------------

# Placement repair strings the synchronized reset through a chain of some 30
# buffers across the die, which misses recovery at the far lanes. Every buffer
# behind the synchronizer is removed and repair_design builds a fanout tree.
set source ""
foreach inst [$block getInsts] {
    if {[string match {u_reset_clk.sync_q*} [$inst getName]]} { set source $inst }
}
if {$source eq ""} { utl::error FLW 951 "no clk reset synchronizer" }

set buffers {}
set nets [list [[$source findITerm Q] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            lappend buffers [$inst getName]
            lappend nets [[$inst findITerm X] getNet]
        }
    }
}

utl::info FLW 952 "clk reset: [llength $buffers] buffers removed"

# remove_buffers without names strips every buffer of the design.
if {[llength $buffers]} {
    remove_buffers {*}$buffers
}
set sinks [expr {[llength [[[$source findITerm Q] getNet] getITerms]] - 1}]
utl::info FLW 953 "clk reset: $sinks loads on the synchronizer"

# ------------------------------------------------------------------------------
# New tree
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
