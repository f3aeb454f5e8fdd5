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
    "_121686_", "_121969_", "_123422_", "_128452_", "_128454_", "_128455_",
    "_128457_", "_128464_", "_128465_", "_128466_", "_128467_", "_128468_",
    "_128469_", "_128470_", "_128471_", "_128472_", "_128484_", "_139915_",
    "_139916_", "_139917_", "_144753_", "_144754_", "_144755_", "_144756_",
    "_144757_", "_144758_", "_144759_", "_144760_", "_144761_", "_144762_",
    "_144763_", "_144764_", "_144765_", "_144766_", "_144767_", "_144768_",
    "_144769_", "_146335_", "_146336_", "_146537_", "_146538_", "_146539_",
    "_146540_", "_146541_", "_146542_", "_146543_", "_146544_", "_146545_",
    "_147106_", "_147493_", "_147494_", "_147666_", "_161100_", "_162446_",
    "_167861_", "_169304_", "rebuffer29837", "rebuffer39186", "fanout51710"
]
reason = "The removed cells are the old fan-in logic of u_vrf.bcast_q, which drives nothing once the rounding logic feeds those registers. No flop is added."

# ---------------------------------------------------------------------------
# ECO cell budget
# ---------------------------------------------------------------------------
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 400
