# ===========================================================================
# darbuka_e.toml - sign-off configuration of revision E, ECO 1 in metal on D
# ===========================================================================

include = ["signoff/darbuka.limits.toml", "signoff/darbuka_common.toml", "signoff/darbuka_modes.toml"]
design  = "build/eco/e/design.json"

# ---------------------------------------------------------------------------
# Built files
# ---------------------------------------------------------------------------
[files]
synth = "build/eco/e/netlist.v"
def   = "build/eco/e/final/darbuka.def"
gds   = "build/eco/e/final/darbuka.gds"

# ---------------------------------------------------------------------------
# Frozen design
# ---------------------------------------------------------------------------

# A metal-only change: every cell of revision D, fill included, stays where it
# was, so the two revisions share their base layers.
[frozen]
start = "build/eco/d/final/darbuka.def"
keep  = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]

# Grid-only layers, which no signal route uses
layers = ["TopMetal1", "TopVia1"]

# ---------------------------------------------------------------------------
# ECO cell budget
# ---------------------------------------------------------------------------
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 400
