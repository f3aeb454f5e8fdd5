# ===========================================================================
# darbuka.toml - sign-off configuration of revision A, netlist freeze
# ===========================================================================

include = ["signoff/darbuka.limits.toml", "signoff/darbuka_common.toml", "signoff/darbuka_modes.toml"]
design  = "design.json"

# ---------------------------------------------------------------------------
# Built files
# ---------------------------------------------------------------------------
[files]
synth = "build/flow/synth/darbuka.v"
def   = "build/flow/final/darbuka.def"
gds   = "build/flow/final/darbuka.gds"
