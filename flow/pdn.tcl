# ==============================================================================
# pdn.tcl - power grid with SRAM straps
# ==============================================================================

# ------------------------------------------------------------------------------
# Global connections
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The TopMetal1 stripes are the supply pins; TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -spacing 35.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The macros bring VDD!, VDDARRAY! and VSS! up on Metal4 columns, some of them
# only along the third next to the signal pins. Metal5 straps every 10 um of
# each net cross all of them, whichever way the macro is flipped.
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_1P_.*} -halo {0 0} -grid_over_boundary
add_pdn_stripe  -grid sram -layer Metal5 -width 1.6 -pitch 10.08 -offset 2.0 -spacing 3.44
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
