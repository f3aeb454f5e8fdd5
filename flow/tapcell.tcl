# ==============================================================================
# tapcell.tcl - rows cut around the macros
# ==============================================================================

# The kit needs no taps. The halo keeps cells off the macro edges while leaving
# the read registers room right beside the output pins.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0
