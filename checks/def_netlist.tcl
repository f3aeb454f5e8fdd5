# ==============================================================================
# def_netlist.tcl - Verilog netlist of a layout DEF
# ==============================================================================

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)

# Fill and tap cells, with supply pins alone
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

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
