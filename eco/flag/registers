# ==============================================================================
# registers - registers that revision B changes
# ==============================================================================

# AXIS_FLAGS itself is new and is found without a pattern.
u_regs.axis_flags_q*

# Read data, bits 3:0 of the word at 0x018
u_regs.rdata_q[0]
u_regs.rdata_q[1]
u_regs.rdata_q[2]
u_regs.rdata_q[3]
