# ===========================================================================
# darbuka_b.toml - sign-off configuration of revision B, ECO 2 on the frozen database
# ===========================================================================

include = ["signoff/darbuka.limits.toml", "signoff/darbuka_common.toml", "signoff/darbuka_modes.toml"]
design  = "build/eco/b/design.json"

# ---------------------------------------------------------------------------
# Built files
# ---------------------------------------------------------------------------
[files]
synth = "build/eco/b/netlist.v"
def   = "build/eco/b/final/darbuka.def"
gds   = "build/eco/b/final/darbuka.gds"

# ---------------------------------------------------------------------------
# Frozen design
# ---------------------------------------------------------------------------
[frozen]
start = "build/flow/final/darbuka.def"
keep  = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]

# Grid-only layers, which no signal route uses
layers = ["TopMetal1", "TopVia1"]

# New flops and the cells that the ECO removed, written by make frozen-except
# from build/eco/b/final/changes.txt
except = [
    "u_regs.axis_flags_q[0]$_DFF_PN0_", "u_regs.axis_flags_q[1]$_DFF_PN0_", "u_regs.axis_flags_q[2]$_DFF_PN0_", "u_regs.axis_flags_q[3]$_DFF_PN0_", "_133907_", "_153769_",
    "_153778_", "_153785_", "_153788_", "_153789_", "_153790_", "_153791_",
    "_153792_", "_153793_", "_153794_", "_153795_", "_153796_", "_153797_",
    "_153798_", "_153799_", "_153800_", "_153801_", "_153802_", "_153803_",
    "_153804_", "_153871_", "_153872_", "_153873_", "_168891_", "_168892_",
    "_173699_", "_174948_", "_188608_", "_188609_", "_188610_", "_191908_",
    "_191909_", "_192190_", "_206021_", "_206046_", "_206047_", "_206048_",
    "_206049_", "_206050_", "_206101_", "_206102_", "_206103_", "_216855_",
    "_216856_", "_216967_", "rebuffer32573", "rebuffer32574"
]
reason = "The four AXIS_FLAGS flops are new sinks on clock leaves with free slots. The removed cells are the old fan-in logic of u_regs.rdata_q[3:0], which drives nothing once the new logic feeds those registers."

# ---------------------------------------------------------------------------
# ECO cell budget
# ---------------------------------------------------------------------------
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 400
