# ==============================================================================
# def_netlist.tcl - Verilog netlist of a layout DEF
# ==============================================================================

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)

source [file dirname [info script]]/../flow/physical_cells.tcl
set physical [physical_masters]

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
