# ==============================================================================
# pre_floorplan.tcl - keep the collection path whole
# ==============================================================================

# Bits 5:0 of the VRF input register are read by nothing until the narrowing
# rounds, so dead-logic removal would drop them. A later rounding change needs
# all 24 bits and could not rebuild them within its cell budget.
set collection [get_cells -quiet {u_vrf.collect_q*}]
if {[llength $collection] < 24} {
    utl::error FLW 950 "found [llength $collection] VRF input register cells, expected 24"
}
set_dont_touch $collection
