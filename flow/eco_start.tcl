# ==============================================================================
# eco_start.tcl - netlist and places of an ECO's start database
# ==============================================================================

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

source [file dirname [info script]]/physical_cells.tcl
set physical [physical_masters]

write_verilog -remove_cells $physical $::env(NETLIST_FILE)

# Database names and boxes, since the netlist drops the escapes of names
set stream [open $::env(PLACES_FILE) w]
puts $stream "dbu\t[$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $physical} continue
    set box [$inst getBBox]
    puts $stream [join [list I [$inst getName] $master [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$inst getPlacementStatus]] \t]
}
foreach net [$block getNets] {
    puts $stream "N\t[$net getName]"
}
close $stream
