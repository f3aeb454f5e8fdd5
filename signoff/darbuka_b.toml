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

# New flops and the cells that the ECO removed, as build/eco/b/final/changes.txt
# lists them
except = [
    "u_regs.axis_flags_q[0]$_DFF_PN0_", "u_regs.axis_flags_q[1]$_DFF_PN0_",
    "u_regs.axis_flags_q[2]$_DFF_PN0_", "u_regs.axis_flags_q[3]$_DFF_PN0_",
    "_131947_", "_131948_", "_131949_", "_131950_", "_131951_", "_131952_",
    "_131953_", "_132550_", "_156366_", "_156367_", "_156368_", "_156369_",
    "_156370_", "_156371_", "_156372_", "_156373_", "_156374_", "_156375_",
    "_156376_", "_156377_", "_156378_", "_156379_", "_156380_", "_156381_",
    "_156382_", "_156383_", "_156384_", "_156385_", "_156386_", "_156387_",
    "_156388_", "_156389_", "_156390_", "_156649_", "_157492_", "_157493_",
    "_157494_", "_177541_", "_177542_", "_194250_", "_194251_", "_194347_",
    "_194400_", "_195335_", "_195336_", "_195406_", "_195407_", "rebuffer32244"
]
reason = "The four AXIS_FLAGS flops are new sinks on clock leaves with free slots. The removed cells are the old fan-in logic of u_regs.rdata_q[3:0], which drives nothing once the new logic feeds those registers."

# ---------------------------------------------------------------------------
# ECO cell budget
# ---------------------------------------------------------------------------
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 400
