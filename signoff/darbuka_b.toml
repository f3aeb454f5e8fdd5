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
    "u_regs.axis_flags_q[0]$_DFF_PN0_", "u_regs.axis_flags_q[1]$_DFF_PN0_", "u_regs.axis_flags_q[2]$_DFF_PN0_", "u_regs.axis_flags_q[3]$_DFF_PN0_", "_128559_", "_128564_",
    "_128573_", "_128576_", "_128577_", "_128578_", "_128579_", "_128580_",
    "_129036_", "_129054_", "_141280_", "_141281_", "_141282_", "_141283_",
    "_141284_", "_142749_", "_142755_", "_142756_", "_142757_", "_142758_",
    "_142759_", "_142760_", "_142761_", "_142762_", "_142763_", "_142764_",
    "_142765_", "_146404_", "_146405_", "_147690_", "_164299_", "_164986_",
    "_164987_", "_168941_", "_184308_", "_187442_", "_187443_", "_187472_",
    "_187473_", "_187474_", "_187475_", "_187481_", "_187482_", "_201164_",
    "_201299_", "_201300_", "rebuffer29359", "rebuffer29360", "rebuffer37839"
]
reason = "The four AXIS_FLAGS flops are new sinks on clock leaves with free slots. The removed cells are the old fan-in logic of u_regs.rdata_q[3:0], which drives nothing once the new logic feeds those registers."

# ---------------------------------------------------------------------------
# ECO cell budget
# ---------------------------------------------------------------------------
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 400
