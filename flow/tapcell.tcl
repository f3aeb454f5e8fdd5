# ==============================================================================
# tapcell.tcl - rows cut around the macros
# ==============================================================================

# The kit needs no taps. The halo keeps cells off the macro edges while leaving
# the read registers room right beside the output pins.
#
# Above and below a macro the halo is 2.5 um, because NW.b1 wants 1.8 um of
# PWell between a cell row's NWell and the macro's own. The macro's NWell
# reaches 0.23 um past its outline and a row's 0.39 um past the row, so 2.0 um
# would leave 1.38 um wherever a row's NWell side faces a macro edge.
cut_rows -halo_width_x 2.0 -halo_width_y 2.5
