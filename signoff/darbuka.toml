# ===========================================================================
# darbuka.toml - sign-off configuration of the darbuka level
# ===========================================================================

include  = "signoff/darbuka.limits.toml"
design   = "design.json"
patience = 3

# ---------------------------------------------------------------------------
# Built files
# ---------------------------------------------------------------------------
[files]
synth = "build/flow/synth/darbuka.v"
def   = "build/flow/final/darbuka.def"
gds   = "build/flow/final/darbuka.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/darbuka_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/darbuka_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Scan, added in layout
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"
