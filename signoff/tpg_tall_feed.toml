# =============================================================================
# tpg_tall_feed.toml   Drop of the tpg_tall level fed at chip points
# =============================================================================

include = "signoff/tpg_tall.limits.toml"
name    = "tpg_tall"
design  = "design.json"

[files]
synth = "build/tall/synth/tpg_top.v"
def   = "build/tall/def/6_final.def"
gds   = "build/tall/results/asap7/tpg/base/6_final.gds"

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
# Written by: python3 scripts/feed_points.py --every 2 --pitch-y 21.6 build/tall/def/6_final.def

# M7 straps: every 2, rows every 21.6 um for each net, moved 0 um north
[power]
# VDD: 10 straps x 14 rows = 140 points
sources.VDD = [
    ["M7", 4.832, 7.560],
    ["M7", 4.832, 29.160],
    ["M7", 4.832, 50.760],
    ["M7", 4.832, 72.360],
    ["M7", 4.832, 93.960],
    ["M7", 4.832, 115.560],
    ["M7", 4.832, 137.160],
    ["M7", 4.832, 158.760],
    ["M7", 4.832, 180.360],
    ["M7", 4.832, 201.960],
    ["M7", 4.832, 223.560],
    ["M7", 4.832, 245.160],
    ["M7", 4.832, 266.760],
    ["M7", 4.832, 288.360],
    ["M7", 26.432, 7.560],
    ["M7", 26.432, 29.160],
    ["M7", 26.432, 50.760],
    ["M7", 26.432, 72.360],
    ["M7", 26.432, 93.960],
    ["M7", 26.432, 115.560],
    ["M7", 26.432, 137.160],
    ["M7", 26.432, 158.760],
    ["M7", 26.432, 180.360],
    ["M7", 26.432, 201.960],
    ["M7", 26.432, 223.560],
    ["M7", 26.432, 245.160],
    ["M7", 26.432, 266.760],
    ["M7", 26.432, 288.360],
    ["M7", 48.032, 7.560],
    ["M7", 48.032, 29.160],
    ["M7", 48.032, 50.760],
    ["M7", 48.032, 72.360],
    ["M7", 48.032, 93.960],
    ["M7", 48.032, 115.560],
    ["M7", 48.032, 137.160],
    ["M7", 48.032, 158.760],
    ["M7", 48.032, 180.360],
    ["M7", 48.032, 201.960],
    ["M7", 48.032, 223.560],
    ["M7", 48.032, 245.160],
    ["M7", 48.032, 266.760],
    ["M7", 48.032, 288.360],
    ["M7", 69.632, 7.560],
    ["M7", 69.632, 29.160],
    ["M7", 69.632, 50.760],
    ["M7", 69.632, 72.360],
    ["M7", 69.632, 93.960],
    ["M7", 69.632, 115.560],
    ["M7", 69.632, 137.160],
    ["M7", 69.632, 158.760],
    ["M7", 69.632, 180.360],
    ["M7", 69.632, 201.960],
    ["M7", 69.632, 223.560],
    ["M7", 69.632, 245.160],
    ["M7", 69.632, 266.760],
    ["M7", 69.632, 288.360],
    ["M7", 91.232, 7.560],
    ["M7", 91.232, 29.160],
    ["M7", 91.232, 50.760],
    ["M7", 91.232, 72.360],
    ["M7", 91.232, 93.960],
    ["M7", 91.232, 115.560],
    ["M7", 91.232, 137.160],
    ["M7", 91.232, 158.760],
    ["M7", 91.232, 180.360],
    ["M7", 91.232, 201.960],
    ["M7", 91.232, 223.560],
    ["M7", 91.232, 245.160],
    ["M7", 91.232, 266.760],
    ["M7", 91.232, 288.360],
    ["M7", 112.832, 7.560],
    ["M7", 112.832, 29.160],
    ["M7", 112.832, 50.760],
    ["M7", 112.832, 72.360],
    ["M7", 112.832, 93.960],
    ["M7", 112.832, 115.560],
    ["M7", 112.832, 137.160],
    ["M7", 112.832, 158.760],
    ["M7", 112.832, 180.360],
    ["M7", 112.832, 201.960],
    ["M7", 112.832, 223.560],
    ["M7", 112.832, 245.160],
    ["M7", 112.832, 266.760],
    ["M7", 112.832, 288.360],
    ["M7", 134.432, 7.560],
    ["M7", 134.432, 29.160],
    ["M7", 134.432, 50.760],
    ["M7", 134.432, 72.360],
    ["M7", 134.432, 93.960],
    ["M7", 134.432, 115.560],
    ["M7", 134.432, 137.160],
    ["M7", 134.432, 158.760],
    ["M7", 134.432, 180.360],
    ["M7", 134.432, 201.960],
    ["M7", 134.432, 223.560],
    ["M7", 134.432, 245.160],
    ["M7", 134.432, 266.760],
    ["M7", 134.432, 288.360],
    ["M7", 156.032, 7.560],
    ["M7", 156.032, 29.160],
    ["M7", 156.032, 50.760],
    ["M7", 156.032, 72.360],
    ["M7", 156.032, 93.960],
    ["M7", 156.032, 115.560],
    ["M7", 156.032, 137.160],
    ["M7", 156.032, 158.760],
    ["M7", 156.032, 180.360],
    ["M7", 156.032, 201.960],
    ["M7", 156.032, 223.560],
    ["M7", 156.032, 245.160],
    ["M7", 156.032, 266.760],
    ["M7", 156.032, 288.360],
    ["M7", 177.632, 7.560],
    ["M7", 177.632, 29.160],
    ["M7", 177.632, 50.760],
    ["M7", 177.632, 72.360],
    ["M7", 177.632, 93.960],
    ["M7", 177.632, 115.560],
    ["M7", 177.632, 137.160],
    ["M7", 177.632, 158.760],
    ["M7", 177.632, 180.360],
    ["M7", 177.632, 201.960],
    ["M7", 177.632, 223.560],
    ["M7", 177.632, 245.160],
    ["M7", 177.632, 266.760],
    ["M7", 177.632, 288.360],
    ["M7", 199.232, 7.560],
    ["M7", 199.232, 29.160],
    ["M7", 199.232, 50.760],
    ["M7", 199.232, 72.360],
    ["M7", 199.232, 93.960],
    ["M7", 199.232, 115.560],
    ["M7", 199.232, 137.160],
    ["M7", 199.232, 158.760],
    ["M7", 199.232, 180.360],
    ["M7", 199.232, 201.960],
    ["M7", 199.232, 223.560],
    ["M7", 199.232, 245.160],
    ["M7", 199.232, 266.760],
    ["M7", 199.232, 288.360],
]
# VSS: 10 straps x 14 rows = 140 points
sources.VSS = [
    ["M7", 4.160, 18.360],
    ["M7", 4.160, 39.960],
    ["M7", 4.160, 61.560],
    ["M7", 4.160, 83.160],
    ["M7", 4.160, 104.760],
    ["M7", 4.160, 126.360],
    ["M7", 4.160, 147.960],
    ["M7", 4.160, 169.560],
    ["M7", 4.160, 191.160],
    ["M7", 4.160, 212.760],
    ["M7", 4.160, 234.360],
    ["M7", 4.160, 255.960],
    ["M7", 4.160, 277.560],
    ["M7", 4.160, 299.160],
    ["M7", 25.760, 18.360],
    ["M7", 25.760, 39.960],
    ["M7", 25.760, 61.560],
    ["M7", 25.760, 83.160],
    ["M7", 25.760, 104.760],
    ["M7", 25.760, 126.360],
    ["M7", 25.760, 147.960],
    ["M7", 25.760, 169.560],
    ["M7", 25.760, 191.160],
    ["M7", 25.760, 212.760],
    ["M7", 25.760, 234.360],
    ["M7", 25.760, 255.960],
    ["M7", 25.760, 277.560],
    ["M7", 25.760, 299.160],
    ["M7", 47.360, 18.360],
    ["M7", 47.360, 39.960],
    ["M7", 47.360, 61.560],
    ["M7", 47.360, 83.160],
    ["M7", 47.360, 104.760],
    ["M7", 47.360, 126.360],
    ["M7", 47.360, 147.960],
    ["M7", 47.360, 169.560],
    ["M7", 47.360, 191.160],
    ["M7", 47.360, 212.760],
    ["M7", 47.360, 234.360],
    ["M7", 47.360, 255.960],
    ["M7", 47.360, 277.560],
    ["M7", 47.360, 299.160],
    ["M7", 68.960, 18.360],
    ["M7", 68.960, 39.960],
    ["M7", 68.960, 61.560],
    ["M7", 68.960, 83.160],
    ["M7", 68.960, 104.760],
    ["M7", 68.960, 126.360],
    ["M7", 68.960, 147.960],
    ["M7", 68.960, 169.560],
    ["M7", 68.960, 191.160],
    ["M7", 68.960, 212.760],
    ["M7", 68.960, 234.360],
    ["M7", 68.960, 255.960],
    ["M7", 68.960, 277.560],
    ["M7", 68.960, 299.160],
    ["M7", 90.560, 18.360],
    ["M7", 90.560, 39.960],
    ["M7", 90.560, 61.560],
    ["M7", 90.560, 83.160],
    ["M7", 90.560, 104.760],
    ["M7", 90.560, 126.360],
    ["M7", 90.560, 147.960],
    ["M7", 90.560, 169.560],
    ["M7", 90.560, 191.160],
    ["M7", 90.560, 212.760],
    ["M7", 90.560, 234.360],
    ["M7", 90.560, 255.960],
    ["M7", 90.560, 277.560],
    ["M7", 90.560, 299.160],
    ["M7", 112.160, 18.360],
    ["M7", 112.160, 39.960],
    ["M7", 112.160, 61.560],
    ["M7", 112.160, 83.160],
    ["M7", 112.160, 104.760],
    ["M7", 112.160, 126.360],
    ["M7", 112.160, 147.960],
    ["M7", 112.160, 169.560],
    ["M7", 112.160, 191.160],
    ["M7", 112.160, 212.760],
    ["M7", 112.160, 234.360],
    ["M7", 112.160, 255.960],
    ["M7", 112.160, 277.560],
    ["M7", 112.160, 299.160],
    ["M7", 133.760, 18.360],
    ["M7", 133.760, 39.960],
    ["M7", 133.760, 61.560],
    ["M7", 133.760, 83.160],
    ["M7", 133.760, 104.760],
    ["M7", 133.760, 126.360],
    ["M7", 133.760, 147.960],
    ["M7", 133.760, 169.560],
    ["M7", 133.760, 191.160],
    ["M7", 133.760, 212.760],
    ["M7", 133.760, 234.360],
    ["M7", 133.760, 255.960],
    ["M7", 133.760, 277.560],
    ["M7", 133.760, 299.160],
    ["M7", 155.360, 18.360],
    ["M7", 155.360, 39.960],
    ["M7", 155.360, 61.560],
    ["M7", 155.360, 83.160],
    ["M7", 155.360, 104.760],
    ["M7", 155.360, 126.360],
    ["M7", 155.360, 147.960],
    ["M7", 155.360, 169.560],
    ["M7", 155.360, 191.160],
    ["M7", 155.360, 212.760],
    ["M7", 155.360, 234.360],
    ["M7", 155.360, 255.960],
    ["M7", 155.360, 277.560],
    ["M7", 155.360, 299.160],
    ["M7", 176.960, 18.360],
    ["M7", 176.960, 39.960],
    ["M7", 176.960, 61.560],
    ["M7", 176.960, 83.160],
    ["M7", 176.960, 104.760],
    ["M7", 176.960, 126.360],
    ["M7", 176.960, 147.960],
    ["M7", 176.960, 169.560],
    ["M7", 176.960, 191.160],
    ["M7", 176.960, 212.760],
    ["M7", 176.960, 234.360],
    ["M7", 176.960, 255.960],
    ["M7", 176.960, 277.560],
    ["M7", 176.960, 299.160],
    ["M7", 198.560, 18.360],
    ["M7", 198.560, 39.960],
    ["M7", 198.560, 61.560],
    ["M7", 198.560, 83.160],
    ["M7", 198.560, 104.760],
    ["M7", 198.560, 126.360],
    ["M7", 198.560, 147.960],
    ["M7", 198.560, 169.560],
    ["M7", 198.560, 191.160],
    ["M7", 198.560, 212.760],
    ["M7", 198.560, 234.360],
    ["M7", 198.560, 255.960],
    ["M7", 198.560, 277.560],
    ["M7", 198.560, 299.160],
]
