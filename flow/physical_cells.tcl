# ==============================================================================
# physical_cells.tcl - masters with supply pins alone
# ==============================================================================

# Fill and tap cells, which a logic netlist leaves out
proc physical_masters {} {
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach cell [$library getMasters] {
            set signal 0
            foreach term [$cell getMTerms] {
                if {[$term getSigType] ni {POWER GROUND}} { set signal 1 }
            }
            if {!$signal} { lappend physical [$cell getName] }
        }
    }
    return $physical
}
