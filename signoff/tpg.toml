# =============================================================================
# tpg.toml   Sign-off configuration of the tpg level
# =============================================================================

include = "signoff/tpg.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/tpg_top.v"
def   = "build/flow/def/6_final.def"
gds   = "build/flow/results/asap7/tpg/base/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "gen3"
sdc  = ["constraints/gen3.sdc"]

[[mode]]
name = "gen2"
sdc  = ["constraints/gen2.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan"
