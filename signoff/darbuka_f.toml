# ===========================================================================
# darbuka_f.toml - sign-off configuration of revision F, 180 MHz
# ===========================================================================

include = ["signoff/darbuka_f.limits.toml", "signoff/darbuka_common.toml"]
design  = "build/f/design.json"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/darbuka_f_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/darbuka_f_shift.sdc"]

# ---------------------------------------------------------------------------
# Built files
# ---------------------------------------------------------------------------
[files]
synth = "build/f/src/build/flow/synth/darbuka.v"
def   = "build/f/src/build/flow/final/darbuka.def"
gds   = "build/f/src/build/flow/final/darbuka.gds"

# ---------------------------------------------------------------------------
# Extra bench: row bounds and coefficient set edges
# ---------------------------------------------------------------------------
[[extra_bench]]
top      = "darbuka_f_extra_tb"
files    = ["tb/darbuka_f_extra_tb.sv"]
plusargs = ["+test=bounds", "+test=sets"]
