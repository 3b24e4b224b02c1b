# =============================================================================
# tpg_feed_coarse.toml   Drop of the tpg level fed at coarser chip points
# =============================================================================

include = "signoff/tpg.limits.toml"
name    = "tpg"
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

# -----------------------------------------------------------------------------
# Feed points
# -----------------------------------------------------------------------------
# Written by: python3 scripts/feed_points.py --every 2 --pitch-y 21.6 build/flow/def/6_final.def

# M7 straps: every 2, rows every 21.6 um for each net, moved 0 um north
[power]
# VDD: 15 straps x 9 rows = 135 points
sources.VDD = [
    ["M7", 4.832, 22.680],
    ["M7", 4.832, 44.280],
    ["M7", 4.832, 65.880],
    ["M7", 4.832, 87.480],
    ["M7", 4.832, 109.080],
    ["M7", 4.832, 130.680],
    ["M7", 4.832, 152.280],
    ["M7", 4.832, 173.880],
    ["M7", 4.832, 195.480],
    ["M7", 26.432, 22.680],
    ["M7", 26.432, 44.280],
    ["M7", 26.432, 65.880],
    ["M7", 26.432, 87.480],
    ["M7", 26.432, 109.080],
    ["M7", 26.432, 130.680],
    ["M7", 26.432, 152.280],
    ["M7", 26.432, 173.880],
    ["M7", 26.432, 195.480],
    ["M7", 48.032, 22.680],
    ["M7", 48.032, 44.280],
    ["M7", 48.032, 65.880],
    ["M7", 48.032, 87.480],
    ["M7", 48.032, 109.080],
    ["M7", 48.032, 130.680],
    ["M7", 48.032, 152.280],
    ["M7", 48.032, 173.880],
    ["M7", 48.032, 195.480],
    ["M7", 69.632, 22.680],
    ["M7", 69.632, 44.280],
    ["M7", 69.632, 65.880],
    ["M7", 69.632, 87.480],
    ["M7", 69.632, 109.080],
    ["M7", 69.632, 130.680],
    ["M7", 69.632, 152.280],
    ["M7", 69.632, 173.880],
    ["M7", 69.632, 195.480],
    ["M7", 91.232, 22.680],
    ["M7", 91.232, 44.280],
    ["M7", 91.232, 65.880],
    ["M7", 91.232, 87.480],
    ["M7", 91.232, 109.080],
    ["M7", 91.232, 130.680],
    ["M7", 91.232, 152.280],
    ["M7", 91.232, 173.880],
    ["M7", 91.232, 195.480],
    ["M7", 112.832, 22.680],
    ["M7", 112.832, 44.280],
    ["M7", 112.832, 65.880],
    ["M7", 112.832, 87.480],
    ["M7", 112.832, 109.080],
    ["M7", 112.832, 130.680],
    ["M7", 112.832, 152.280],
    ["M7", 112.832, 173.880],
    ["M7", 112.832, 195.480],
    ["M7", 134.432, 22.680],
    ["M7", 134.432, 44.280],
    ["M7", 134.432, 65.880],
    ["M7", 134.432, 87.480],
    ["M7", 134.432, 109.080],
    ["M7", 134.432, 130.680],
    ["M7", 134.432, 152.280],
    ["M7", 134.432, 173.880],
    ["M7", 134.432, 195.480],
    ["M7", 156.032, 22.680],
    ["M7", 156.032, 44.280],
    ["M7", 156.032, 65.880],
    ["M7", 156.032, 87.480],
    ["M7", 156.032, 109.080],
    ["M7", 156.032, 130.680],
    ["M7", 156.032, 152.280],
    ["M7", 156.032, 173.880],
    ["M7", 156.032, 195.480],
    ["M7", 177.632, 22.680],
    ["M7", 177.632, 44.280],
    ["M7", 177.632, 65.880],
    ["M7", 177.632, 87.480],
    ["M7", 177.632, 109.080],
    ["M7", 177.632, 130.680],
    ["M7", 177.632, 152.280],
    ["M7", 177.632, 173.880],
    ["M7", 177.632, 195.480],
    ["M7", 199.232, 22.680],
    ["M7", 199.232, 44.280],
    ["M7", 199.232, 65.880],
    ["M7", 199.232, 87.480],
    ["M7", 199.232, 109.080],
    ["M7", 199.232, 130.680],
    ["M7", 199.232, 152.280],
    ["M7", 199.232, 173.880],
    ["M7", 199.232, 195.480],
    ["M7", 220.832, 22.680],
    ["M7", 220.832, 44.280],
    ["M7", 220.832, 65.880],
    ["M7", 220.832, 87.480],
    ["M7", 220.832, 109.080],
    ["M7", 220.832, 130.680],
    ["M7", 220.832, 152.280],
    ["M7", 220.832, 173.880],
    ["M7", 220.832, 195.480],
    ["M7", 242.432, 22.680],
    ["M7", 242.432, 44.280],
    ["M7", 242.432, 65.880],
    ["M7", 242.432, 87.480],
    ["M7", 242.432, 109.080],
    ["M7", 242.432, 130.680],
    ["M7", 242.432, 152.280],
    ["M7", 242.432, 173.880],
    ["M7", 242.432, 195.480],
    ["M7", 264.032, 22.680],
    ["M7", 264.032, 44.280],
    ["M7", 264.032, 65.880],
    ["M7", 264.032, 87.480],
    ["M7", 264.032, 109.080],
    ["M7", 264.032, 130.680],
    ["M7", 264.032, 152.280],
    ["M7", 264.032, 173.880],
    ["M7", 264.032, 195.480],
    ["M7", 285.632, 22.680],
    ["M7", 285.632, 44.280],
    ["M7", 285.632, 65.880],
    ["M7", 285.632, 87.480],
    ["M7", 285.632, 109.080],
    ["M7", 285.632, 130.680],
    ["M7", 285.632, 152.280],
    ["M7", 285.632, 173.880],
    ["M7", 285.632, 195.480],
    ["M7", 307.232, 22.680],
    ["M7", 307.232, 44.280],
    ["M7", 307.232, 65.880],
    ["M7", 307.232, 87.480],
    ["M7", 307.232, 109.080],
    ["M7", 307.232, 130.680],
    ["M7", 307.232, 152.280],
    ["M7", 307.232, 173.880],
    ["M7", 307.232, 195.480],
]
# VSS: 15 straps x 9 rows = 135 points
sources.VSS = [
    ["M7", 4.160, 11.880],
    ["M7", 4.160, 33.480],
    ["M7", 4.160, 55.080],
    ["M7", 4.160, 76.680],
    ["M7", 4.160, 98.280],
    ["M7", 4.160, 119.880],
    ["M7", 4.160, 141.480],
    ["M7", 4.160, 163.080],
    ["M7", 4.160, 184.680],
    ["M7", 25.760, 11.880],
    ["M7", 25.760, 33.480],
    ["M7", 25.760, 55.080],
    ["M7", 25.760, 76.680],
    ["M7", 25.760, 98.280],
    ["M7", 25.760, 119.880],
    ["M7", 25.760, 141.480],
    ["M7", 25.760, 163.080],
    ["M7", 25.760, 184.680],
    ["M7", 47.360, 11.880],
    ["M7", 47.360, 33.480],
    ["M7", 47.360, 55.080],
    ["M7", 47.360, 76.680],
    ["M7", 47.360, 98.280],
    ["M7", 47.360, 119.880],
    ["M7", 47.360, 141.480],
    ["M7", 47.360, 163.080],
    ["M7", 47.360, 184.680],
    ["M7", 68.960, 11.880],
    ["M7", 68.960, 33.480],
    ["M7", 68.960, 55.080],
    ["M7", 68.960, 76.680],
    ["M7", 68.960, 98.280],
    ["M7", 68.960, 119.880],
    ["M7", 68.960, 141.480],
    ["M7", 68.960, 163.080],
    ["M7", 68.960, 184.680],
    ["M7", 90.560, 11.880],
    ["M7", 90.560, 33.480],
    ["M7", 90.560, 55.080],
    ["M7", 90.560, 76.680],
    ["M7", 90.560, 98.280],
    ["M7", 90.560, 119.880],
    ["M7", 90.560, 141.480],
    ["M7", 90.560, 163.080],
    ["M7", 90.560, 184.680],
    ["M7", 112.160, 11.880],
    ["M7", 112.160, 33.480],
    ["M7", 112.160, 55.080],
    ["M7", 112.160, 76.680],
    ["M7", 112.160, 98.280],
    ["M7", 112.160, 119.880],
    ["M7", 112.160, 141.480],
    ["M7", 112.160, 163.080],
    ["M7", 112.160, 184.680],
    ["M7", 133.760, 11.880],
    ["M7", 133.760, 33.480],
    ["M7", 133.760, 55.080],
    ["M7", 133.760, 76.680],
    ["M7", 133.760, 98.280],
    ["M7", 133.760, 119.880],
    ["M7", 133.760, 141.480],
    ["M7", 133.760, 163.080],
    ["M7", 133.760, 184.680],
    ["M7", 155.360, 11.880],
    ["M7", 155.360, 33.480],
    ["M7", 155.360, 55.080],
    ["M7", 155.360, 76.680],
    ["M7", 155.360, 98.280],
    ["M7", 155.360, 119.880],
    ["M7", 155.360, 141.480],
    ["M7", 155.360, 163.080],
    ["M7", 155.360, 184.680],
    ["M7", 176.960, 11.880],
    ["M7", 176.960, 33.480],
    ["M7", 176.960, 55.080],
    ["M7", 176.960, 76.680],
    ["M7", 176.960, 98.280],
    ["M7", 176.960, 119.880],
    ["M7", 176.960, 141.480],
    ["M7", 176.960, 163.080],
    ["M7", 176.960, 184.680],
    ["M7", 198.560, 11.880],
    ["M7", 198.560, 33.480],
    ["M7", 198.560, 55.080],
    ["M7", 198.560, 76.680],
    ["M7", 198.560, 98.280],
    ["M7", 198.560, 119.880],
    ["M7", 198.560, 141.480],
    ["M7", 198.560, 163.080],
    ["M7", 198.560, 184.680],
    ["M7", 220.160, 11.880],
    ["M7", 220.160, 33.480],
    ["M7", 220.160, 55.080],
    ["M7", 220.160, 76.680],
    ["M7", 220.160, 98.280],
    ["M7", 220.160, 119.880],
    ["M7", 220.160, 141.480],
    ["M7", 220.160, 163.080],
    ["M7", 220.160, 184.680],
    ["M7", 241.760, 11.880],
    ["M7", 241.760, 33.480],
    ["M7", 241.760, 55.080],
    ["M7", 241.760, 76.680],
    ["M7", 241.760, 98.280],
    ["M7", 241.760, 119.880],
    ["M7", 241.760, 141.480],
    ["M7", 241.760, 163.080],
    ["M7", 241.760, 184.680],
    ["M7", 263.360, 11.880],
    ["M7", 263.360, 33.480],
    ["M7", 263.360, 55.080],
    ["M7", 263.360, 76.680],
    ["M7", 263.360, 98.280],
    ["M7", 263.360, 119.880],
    ["M7", 263.360, 141.480],
    ["M7", 263.360, 163.080],
    ["M7", 263.360, 184.680],
    ["M7", 284.960, 11.880],
    ["M7", 284.960, 33.480],
    ["M7", 284.960, 55.080],
    ["M7", 284.960, 76.680],
    ["M7", 284.960, 98.280],
    ["M7", 284.960, 119.880],
    ["M7", 284.960, 141.480],
    ["M7", 284.960, 163.080],
    ["M7", 284.960, 184.680],
    ["M7", 306.560, 11.880],
    ["M7", 306.560, 33.480],
    ["M7", 306.560, 55.080],
    ["M7", 306.560, 76.680],
    ["M7", 306.560, 98.280],
    ["M7", 306.560, 119.880],
    ["M7", 306.560, 141.480],
    ["M7", 306.560, 163.080],
    ["M7", 306.560, 184.680],
]
