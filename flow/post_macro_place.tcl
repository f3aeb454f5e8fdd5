# ==============================================================================
# post_macro_place.tcl - pins and lane regions after the banks
# ==============================================================================

source $::env(DESIGN_DIR)/pins.tcl
source $::env(DESIGN_DIR)/regions.tcl
