# ===========================================================================
# darbuka_modes.toml - modes of the 160 MHz block, revisions A to E
# ===========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/darbuka_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/darbuka_shift.sdc"]
