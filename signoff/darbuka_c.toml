# ===========================================================================
# darbuka_c.toml - sign-off configuration of revision C, ECO 1 on revision B
# ===========================================================================

include = ["signoff/darbuka.limits.toml", "signoff/darbuka_common.toml", "signoff/darbuka_modes.toml"]
design  = "build/eco/c/design.json"

# ---------------------------------------------------------------------------
# Built files
# ---------------------------------------------------------------------------
[files]
synth = "build/eco/c/netlist.v"
def   = "build/eco/c/final/darbuka.def"
gds   = "build/eco/c/final/darbuka.gds"

# ---------------------------------------------------------------------------
# Frozen design
# ---------------------------------------------------------------------------
[frozen]
start = "build/eco/b/final/darbuka.def"
keep  = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]

# Grid-only layers, which no signal route uses
layers = ["TopMetal1", "TopVia1"]

# Cells that the ECO removed, as build/eco/c/final/changes.txt lists them
except = [
    "_131285_", "_131286_", "_131578_", "_131579_", "_131582_", "_131583_",
    "_131586_", "_131587_", "_132161_", "_132162_", "_132165_", "_132166_",
    "_132167_", "_132168_", "_132169_", "_132170_", "_132171_", "_132172_",
    "_132173_", "_132174_", "_132175_", "_132176_", "_132177_", "_132178_",
    "_132179_", "_132180_", "_132181_", "_132182_", "_132183_", "_132184_",
    "_132185_", "_132186_", "_132187_", "_132188_", "_132262_", "_132274_",
    "_132565_", "_132654_", "_154519_", "_154520_", "_154549_", "_154550_",
    "_154717_", "_154718_", "_155930_", "_155931_", "_155932_", "_155933_",
    "_156000_", "_156001_", "_156002_", "_156003_", "_156004_", "_156005_",
    "_156218_", "_157741_", "_177625_", "_177720_", "_178498_", "rebuffer22990",
    "rebuffer29779", "rebuffer29780", "rebuffer29781", "rebuffer29782"
]
reason = "The removed cells are the old fan-in logic of u_vrf.bcast_q, which drives nothing once the rounding logic feeds those registers. No flop is added."

# ---------------------------------------------------------------------------
# ECO cell budget
# ---------------------------------------------------------------------------
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 400
