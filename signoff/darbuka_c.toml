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

# Cells that the ECO removed, written by make frozen-except from
# build/eco/c/final/changes.txt
except = [
    "_133167_", "_133171_", "_133287_", "_133288_", "_133289_", "_133290_",
    "_133291_", "_133292_", "_133293_", "_133294_", "_133295_", "_133383_",
    "_133384_", "_138059_", "_152586_", "_152587_", "_152588_", "_152589_",
    "_152590_", "_152591_", "_152592_", "_152593_", "_152594_", "_152595_",
    "_152596_", "_152597_", "_152598_", "_152599_", "_152600_", "_152601_",
    "_152602_", "_152603_", "_152604_", "_152605_", "_152660_", "_153815_",
    "_153899_", "_153900_", "_153901_", "_153902_", "_153903_", "_153904_",
    "_153905_", "_153906_", "_159114_", "_159115_", "_159116_", "_159529_",
    "_179772_", "_179773_", "_180151_", "_180152_", "_180941_", "rebuffer23437",
    "rebuffer23438"
]
reason = "The removed cells are the old fan-in logic of u_vrf.bcast_q, which drives nothing once the rounding logic feeds those registers. No flop is added."

# ---------------------------------------------------------------------------
# ECO cell budget
# ---------------------------------------------------------------------------
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 400
