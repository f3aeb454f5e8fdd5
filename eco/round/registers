# ==============================================================================
# registers - registers that revision C changes
# ==============================================================================

# Broadcast register behind the rounding stage
u_vrf.bcast_q*
