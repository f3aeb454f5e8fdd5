# ===========================================================================
# darbuka_d.toml - sign-off configuration of revision D, spare cells on B
# ===========================================================================

include = ["signoff/darbuka.limits.toml", "signoff/darbuka_common.toml", "signoff/darbuka_modes.toml"]
design  = "build/eco/d/design.json"

# ---------------------------------------------------------------------------
# Built files
# ---------------------------------------------------------------------------
[files]
synth = "build/eco/d/netlist.v"
def   = "build/eco/d/final/darbuka.def"
gds   = "build/eco/d/final/darbuka.gds"

# ---------------------------------------------------------------------------
# Frozen design
# ---------------------------------------------------------------------------
[frozen]
start = "build/eco/b/final/darbuka.def"
keep  = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]

# Grid-only layers, which no signal route uses
layers = ["TopMetal1", "TopVia1"]

# Spare cells, as build/eco/d/final/changes.txt lists them
except = ["spare_*"]
reason = "Revision D adds islands of spare cells in free sites, and its spare flops are new sinks on clock leaves with free slots. No start cell is moved or removed."
