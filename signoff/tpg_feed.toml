# =============================================================================
# tpg_feed.toml   Drop of the tpg level fed at chip grid points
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
# Written by: python3 scripts/feed_points.py --every 2 --pitch-y 10.8 build/flow/def/6_final.def

# M7 straps: every 2, rows every 10.8 um for each net, moved 0 um north
[power]
# VDD: 15 straps x 19 rows = 285 points
sources.VDD = [
    ["M7", 4.832, 9.180],
    ["M7", 4.832, 19.980],
    ["M7", 4.832, 30.780],
    ["M7", 4.832, 41.580],
    ["M7", 4.832, 52.380],
    ["M7", 4.832, 63.180],
    ["M7", 4.832, 73.980],
    ["M7", 4.832, 84.780],
    ["M7", 4.832, 95.580],
    ["M7", 4.832, 106.380],
    ["M7", 4.832, 117.180],
    ["M7", 4.832, 127.980],
    ["M7", 4.832, 138.780],
    ["M7", 4.832, 149.580],
    ["M7", 4.832, 160.380],
    ["M7", 4.832, 171.180],
    ["M7", 4.832, 181.980],
    ["M7", 4.832, 192.780],
    ["M7", 4.832, 203.580],
    ["M7", 26.432, 9.180],
    ["M7", 26.432, 19.980],
    ["M7", 26.432, 30.780],
    ["M7", 26.432, 41.580],
    ["M7", 26.432, 52.380],
    ["M7", 26.432, 63.180],
    ["M7", 26.432, 73.980],
    ["M7", 26.432, 84.780],
    ["M7", 26.432, 95.580],
    ["M7", 26.432, 106.380],
    ["M7", 26.432, 117.180],
    ["M7", 26.432, 127.980],
    ["M7", 26.432, 138.780],
    ["M7", 26.432, 149.580],
    ["M7", 26.432, 160.380],
    ["M7", 26.432, 171.180],
    ["M7", 26.432, 181.980],
    ["M7", 26.432, 192.780],
    ["M7", 26.432, 203.580],
    ["M7", 48.032, 9.180],
    ["M7", 48.032, 19.980],
    ["M7", 48.032, 30.780],
    ["M7", 48.032, 41.580],
    ["M7", 48.032, 52.380],
    ["M7", 48.032, 63.180],
    ["M7", 48.032, 73.980],
    ["M7", 48.032, 84.780],
    ["M7", 48.032, 95.580],
    ["M7", 48.032, 106.380],
    ["M7", 48.032, 117.180],
    ["M7", 48.032, 127.980],
    ["M7", 48.032, 138.780],
    ["M7", 48.032, 149.580],
    ["M7", 48.032, 160.380],
    ["M7", 48.032, 171.180],
    ["M7", 48.032, 181.980],
    ["M7", 48.032, 192.780],
    ["M7", 48.032, 203.580],
    ["M7", 69.632, 9.180],
    ["M7", 69.632, 19.980],
    ["M7", 69.632, 30.780],
    ["M7", 69.632, 41.580],
    ["M7", 69.632, 52.380],
    ["M7", 69.632, 63.180],
    ["M7", 69.632, 73.980],
    ["M7", 69.632, 84.780],
    ["M7", 69.632, 95.580],
    ["M7", 69.632, 106.380],
    ["M7", 69.632, 117.180],
    ["M7", 69.632, 127.980],
    ["M7", 69.632, 138.780],
    ["M7", 69.632, 149.580],
    ["M7", 69.632, 160.380],
    ["M7", 69.632, 171.180],
    ["M7", 69.632, 181.980],
    ["M7", 69.632, 192.780],
    ["M7", 69.632, 203.580],
    ["M7", 91.232, 9.180],
    ["M7", 91.232, 19.980],
    ["M7", 91.232, 30.780],
    ["M7", 91.232, 41.580],
    ["M7", 91.232, 52.380],
    ["M7", 91.232, 63.180],
    ["M7", 91.232, 73.980],
    ["M7", 91.232, 84.780],
    ["M7", 91.232, 95.580],
    ["M7", 91.232, 106.380],
    ["M7", 91.232, 117.180],
    ["M7", 91.232, 127.980],
    ["M7", 91.232, 138.780],
    ["M7", 91.232, 149.580],
    ["M7", 91.232, 160.380],
    ["M7", 91.232, 171.180],
    ["M7", 91.232, 181.980],
    ["M7", 91.232, 192.780],
    ["M7", 91.232, 203.580],
    ["M7", 112.832, 9.180],
    ["M7", 112.832, 19.980],
    ["M7", 112.832, 30.780],
    ["M7", 112.832, 41.580],
    ["M7", 112.832, 52.380],
    ["M7", 112.832, 63.180],
    ["M7", 112.832, 73.980],
    ["M7", 112.832, 84.780],
    ["M7", 112.832, 95.580],
    ["M7", 112.832, 106.380],
    ["M7", 112.832, 117.180],
    ["M7", 112.832, 127.980],
    ["M7", 112.832, 138.780],
    ["M7", 112.832, 149.580],
    ["M7", 112.832, 160.380],
    ["M7", 112.832, 171.180],
    ["M7", 112.832, 181.980],
    ["M7", 112.832, 192.780],
    ["M7", 112.832, 203.580],
    ["M7", 134.432, 9.180],
    ["M7", 134.432, 19.980],
    ["M7", 134.432, 30.780],
    ["M7", 134.432, 41.580],
    ["M7", 134.432, 52.380],
    ["M7", 134.432, 63.180],
    ["M7", 134.432, 73.980],
    ["M7", 134.432, 84.780],
    ["M7", 134.432, 95.580],
    ["M7", 134.432, 106.380],
    ["M7", 134.432, 117.180],
    ["M7", 134.432, 127.980],
    ["M7", 134.432, 138.780],
    ["M7", 134.432, 149.580],
    ["M7", 134.432, 160.380],
    ["M7", 134.432, 171.180],
    ["M7", 134.432, 181.980],
    ["M7", 134.432, 192.780],
    ["M7", 134.432, 203.580],
    ["M7", 156.032, 9.180],
    ["M7", 156.032, 19.980],
    ["M7", 156.032, 30.780],
    ["M7", 156.032, 41.580],
    ["M7", 156.032, 52.380],
    ["M7", 156.032, 63.180],
    ["M7", 156.032, 73.980],
    ["M7", 156.032, 84.780],
    ["M7", 156.032, 95.580],
    ["M7", 156.032, 106.380],
    ["M7", 156.032, 117.180],
    ["M7", 156.032, 127.980],
    ["M7", 156.032, 138.780],
    ["M7", 156.032, 149.580],
    ["M7", 156.032, 160.380],
    ["M7", 156.032, 171.180],
    ["M7", 156.032, 181.980],
    ["M7", 156.032, 192.780],
    ["M7", 156.032, 203.580],
    ["M7", 177.632, 9.180],
    ["M7", 177.632, 19.980],
    ["M7", 177.632, 30.780],
    ["M7", 177.632, 41.580],
    ["M7", 177.632, 52.380],
    ["M7", 177.632, 63.180],
    ["M7", 177.632, 73.980],
    ["M7", 177.632, 84.780],
    ["M7", 177.632, 95.580],
    ["M7", 177.632, 106.380],
    ["M7", 177.632, 117.180],
    ["M7", 177.632, 127.980],
    ["M7", 177.632, 138.780],
    ["M7", 177.632, 149.580],
    ["M7", 177.632, 160.380],
    ["M7", 177.632, 171.180],
    ["M7", 177.632, 181.980],
    ["M7", 177.632, 192.780],
    ["M7", 177.632, 203.580],
    ["M7", 199.232, 9.180],
    ["M7", 199.232, 19.980],
    ["M7", 199.232, 30.780],
    ["M7", 199.232, 41.580],
    ["M7", 199.232, 52.380],
    ["M7", 199.232, 63.180],
    ["M7", 199.232, 73.980],
    ["M7", 199.232, 84.780],
    ["M7", 199.232, 95.580],
    ["M7", 199.232, 106.380],
    ["M7", 199.232, 117.180],
    ["M7", 199.232, 127.980],
    ["M7", 199.232, 138.780],
    ["M7", 199.232, 149.580],
    ["M7", 199.232, 160.380],
    ["M7", 199.232, 171.180],
    ["M7", 199.232, 181.980],
    ["M7", 199.232, 192.780],
    ["M7", 199.232, 203.580],
    ["M7", 220.832, 9.180],
    ["M7", 220.832, 19.980],
    ["M7", 220.832, 30.780],
    ["M7", 220.832, 41.580],
    ["M7", 220.832, 52.380],
    ["M7", 220.832, 63.180],
    ["M7", 220.832, 73.980],
    ["M7", 220.832, 84.780],
    ["M7", 220.832, 95.580],
    ["M7", 220.832, 106.380],
    ["M7", 220.832, 117.180],
    ["M7", 220.832, 127.980],
    ["M7", 220.832, 138.780],
    ["M7", 220.832, 149.580],
    ["M7", 220.832, 160.380],
    ["M7", 220.832, 171.180],
    ["M7", 220.832, 181.980],
    ["M7", 220.832, 192.780],
    ["M7", 220.832, 203.580],
    ["M7", 242.432, 9.180],
    ["M7", 242.432, 19.980],
    ["M7", 242.432, 30.780],
    ["M7", 242.432, 41.580],
    ["M7", 242.432, 52.380],
    ["M7", 242.432, 63.180],
    ["M7", 242.432, 73.980],
    ["M7", 242.432, 84.780],
    ["M7", 242.432, 95.580],
    ["M7", 242.432, 106.380],
    ["M7", 242.432, 117.180],
    ["M7", 242.432, 127.980],
    ["M7", 242.432, 138.780],
    ["M7", 242.432, 149.580],
    ["M7", 242.432, 160.380],
    ["M7", 242.432, 171.180],
    ["M7", 242.432, 181.980],
    ["M7", 242.432, 192.780],
    ["M7", 242.432, 203.580],
    ["M7", 264.032, 9.180],
    ["M7", 264.032, 19.980],
    ["M7", 264.032, 30.780],
    ["M7", 264.032, 41.580],
    ["M7", 264.032, 52.380],
    ["M7", 264.032, 63.180],
    ["M7", 264.032, 73.980],
    ["M7", 264.032, 84.780],
    ["M7", 264.032, 95.580],
    ["M7", 264.032, 106.380],
    ["M7", 264.032, 117.180],
    ["M7", 264.032, 127.980],
    ["M7", 264.032, 138.780],
    ["M7", 264.032, 149.580],
    ["M7", 264.032, 160.380],
    ["M7", 264.032, 171.180],
    ["M7", 264.032, 181.980],
    ["M7", 264.032, 192.780],
    ["M7", 264.032, 203.580],
    ["M7", 285.632, 9.180],
    ["M7", 285.632, 19.980],
    ["M7", 285.632, 30.780],
    ["M7", 285.632, 41.580],
    ["M7", 285.632, 52.380],
    ["M7", 285.632, 63.180],
    ["M7", 285.632, 73.980],
    ["M7", 285.632, 84.780],
    ["M7", 285.632, 95.580],
    ["M7", 285.632, 106.380],
    ["M7", 285.632, 117.180],
    ["M7", 285.632, 127.980],
    ["M7", 285.632, 138.780],
    ["M7", 285.632, 149.580],
    ["M7", 285.632, 160.380],
    ["M7", 285.632, 171.180],
    ["M7", 285.632, 181.980],
    ["M7", 285.632, 192.780],
    ["M7", 285.632, 203.580],
    ["M7", 307.232, 9.180],
    ["M7", 307.232, 19.980],
    ["M7", 307.232, 30.780],
    ["M7", 307.232, 41.580],
    ["M7", 307.232, 52.380],
    ["M7", 307.232, 63.180],
    ["M7", 307.232, 73.980],
    ["M7", 307.232, 84.780],
    ["M7", 307.232, 95.580],
    ["M7", 307.232, 106.380],
    ["M7", 307.232, 117.180],
    ["M7", 307.232, 127.980],
    ["M7", 307.232, 138.780],
    ["M7", 307.232, 149.580],
    ["M7", 307.232, 160.380],
    ["M7", 307.232, 171.180],
    ["M7", 307.232, 181.980],
    ["M7", 307.232, 192.780],
    ["M7", 307.232, 203.580],
]
# VSS: 15 straps x 19 rows = 285 points
sources.VSS = [
    ["M7", 4.160, 3.780],
    ["M7", 4.160, 14.580],
    ["M7", 4.160, 25.380],
    ["M7", 4.160, 36.180],
    ["M7", 4.160, 46.980],
    ["M7", 4.160, 57.780],
    ["M7", 4.160, 68.580],
    ["M7", 4.160, 79.380],
    ["M7", 4.160, 90.180],
    ["M7", 4.160, 100.980],
    ["M7", 4.160, 111.780],
    ["M7", 4.160, 122.580],
    ["M7", 4.160, 133.380],
    ["M7", 4.160, 144.180],
    ["M7", 4.160, 154.980],
    ["M7", 4.160, 165.780],
    ["M7", 4.160, 176.580],
    ["M7", 4.160, 187.380],
    ["M7", 4.160, 198.180],
    ["M7", 25.760, 3.780],
    ["M7", 25.760, 14.580],
    ["M7", 25.760, 25.380],
    ["M7", 25.760, 36.180],
    ["M7", 25.760, 46.980],
    ["M7", 25.760, 57.780],
    ["M7", 25.760, 68.580],
    ["M7", 25.760, 79.380],
    ["M7", 25.760, 90.180],
    ["M7", 25.760, 100.980],
    ["M7", 25.760, 111.780],
    ["M7", 25.760, 122.580],
    ["M7", 25.760, 133.380],
    ["M7", 25.760, 144.180],
    ["M7", 25.760, 154.980],
    ["M7", 25.760, 165.780],
    ["M7", 25.760, 176.580],
    ["M7", 25.760, 187.380],
    ["M7", 25.760, 198.180],
    ["M7", 47.360, 3.780],
    ["M7", 47.360, 14.580],
    ["M7", 47.360, 25.380],
    ["M7", 47.360, 36.180],
    ["M7", 47.360, 46.980],
    ["M7", 47.360, 57.780],
    ["M7", 47.360, 68.580],
    ["M7", 47.360, 79.380],
    ["M7", 47.360, 90.180],
    ["M7", 47.360, 100.980],
    ["M7", 47.360, 111.780],
    ["M7", 47.360, 122.580],
    ["M7", 47.360, 133.380],
    ["M7", 47.360, 144.180],
    ["M7", 47.360, 154.980],
    ["M7", 47.360, 165.780],
    ["M7", 47.360, 176.580],
    ["M7", 47.360, 187.380],
    ["M7", 47.360, 198.180],
    ["M7", 68.960, 3.780],
    ["M7", 68.960, 14.580],
    ["M7", 68.960, 25.380],
    ["M7", 68.960, 36.180],
    ["M7", 68.960, 46.980],
    ["M7", 68.960, 57.780],
    ["M7", 68.960, 68.580],
    ["M7", 68.960, 79.380],
    ["M7", 68.960, 90.180],
    ["M7", 68.960, 100.980],
    ["M7", 68.960, 111.780],
    ["M7", 68.960, 122.580],
    ["M7", 68.960, 133.380],
    ["M7", 68.960, 144.180],
    ["M7", 68.960, 154.980],
    ["M7", 68.960, 165.780],
    ["M7", 68.960, 176.580],
    ["M7", 68.960, 187.380],
    ["M7", 68.960, 198.180],
    ["M7", 90.560, 3.780],
    ["M7", 90.560, 14.580],
    ["M7", 90.560, 25.380],
    ["M7", 90.560, 36.180],
    ["M7", 90.560, 46.980],
    ["M7", 90.560, 57.780],
    ["M7", 90.560, 68.580],
    ["M7", 90.560, 79.380],
    ["M7", 90.560, 90.180],
    ["M7", 90.560, 100.980],
    ["M7", 90.560, 111.780],
    ["M7", 90.560, 122.580],
    ["M7", 90.560, 133.380],
    ["M7", 90.560, 144.180],
    ["M7", 90.560, 154.980],
    ["M7", 90.560, 165.780],
    ["M7", 90.560, 176.580],
    ["M7", 90.560, 187.380],
    ["M7", 90.560, 198.180],
    ["M7", 112.160, 3.780],
    ["M7", 112.160, 14.580],
    ["M7", 112.160, 25.380],
    ["M7", 112.160, 36.180],
    ["M7", 112.160, 46.980],
    ["M7", 112.160, 57.780],
    ["M7", 112.160, 68.580],
    ["M7", 112.160, 79.380],
    ["M7", 112.160, 90.180],
    ["M7", 112.160, 100.980],
    ["M7", 112.160, 111.780],
    ["M7", 112.160, 122.580],
    ["M7", 112.160, 133.380],
    ["M7", 112.160, 144.180],
    ["M7", 112.160, 154.980],
    ["M7", 112.160, 165.780],
    ["M7", 112.160, 176.580],
    ["M7", 112.160, 187.380],
    ["M7", 112.160, 198.180],
    ["M7", 133.760, 3.780],
    ["M7", 133.760, 14.580],
    ["M7", 133.760, 25.380],
    ["M7", 133.760, 36.180],
    ["M7", 133.760, 46.980],
    ["M7", 133.760, 57.780],
    ["M7", 133.760, 68.580],
    ["M7", 133.760, 79.380],
    ["M7", 133.760, 90.180],
    ["M7", 133.760, 100.980],
    ["M7", 133.760, 111.780],
    ["M7", 133.760, 122.580],
    ["M7", 133.760, 133.380],
    ["M7", 133.760, 144.180],
    ["M7", 133.760, 154.980],
    ["M7", 133.760, 165.780],
    ["M7", 133.760, 176.580],
    ["M7", 133.760, 187.380],
    ["M7", 133.760, 198.180],
    ["M7", 155.360, 3.780],
    ["M7", 155.360, 14.580],
    ["M7", 155.360, 25.380],
    ["M7", 155.360, 36.180],
    ["M7", 155.360, 46.980],
    ["M7", 155.360, 57.780],
    ["M7", 155.360, 68.580],
    ["M7", 155.360, 79.380],
    ["M7", 155.360, 90.180],
    ["M7", 155.360, 100.980],
    ["M7", 155.360, 111.780],
    ["M7", 155.360, 122.580],
    ["M7", 155.360, 133.380],
    ["M7", 155.360, 144.180],
    ["M7", 155.360, 154.980],
    ["M7", 155.360, 165.780],
    ["M7", 155.360, 176.580],
    ["M7", 155.360, 187.380],
    ["M7", 155.360, 198.180],
    ["M7", 176.960, 3.780],
    ["M7", 176.960, 14.580],
    ["M7", 176.960, 25.380],
    ["M7", 176.960, 36.180],
    ["M7", 176.960, 46.980],
    ["M7", 176.960, 57.780],
    ["M7", 176.960, 68.580],
    ["M7", 176.960, 79.380],
    ["M7", 176.960, 90.180],
    ["M7", 176.960, 100.980],
    ["M7", 176.960, 111.780],
    ["M7", 176.960, 122.580],
    ["M7", 176.960, 133.380],
    ["M7", 176.960, 144.180],
    ["M7", 176.960, 154.980],
    ["M7", 176.960, 165.780],
    ["M7", 176.960, 176.580],
    ["M7", 176.960, 187.380],
    ["M7", 176.960, 198.180],
    ["M7", 198.560, 3.780],
    ["M7", 198.560, 14.580],
    ["M7", 198.560, 25.380],
    ["M7", 198.560, 36.180],
    ["M7", 198.560, 46.980],
    ["M7", 198.560, 57.780],
    ["M7", 198.560, 68.580],
    ["M7", 198.560, 79.380],
    ["M7", 198.560, 90.180],
    ["M7", 198.560, 100.980],
    ["M7", 198.560, 111.780],
    ["M7", 198.560, 122.580],
    ["M7", 198.560, 133.380],
    ["M7", 198.560, 144.180],
    ["M7", 198.560, 154.980],
    ["M7", 198.560, 165.780],
    ["M7", 198.560, 176.580],
    ["M7", 198.560, 187.380],
    ["M7", 198.560, 198.180],
    ["M7", 220.160, 3.780],
    ["M7", 220.160, 14.580],
    ["M7", 220.160, 25.380],
    ["M7", 220.160, 36.180],
    ["M7", 220.160, 46.980],
    ["M7", 220.160, 57.780],
    ["M7", 220.160, 68.580],
    ["M7", 220.160, 79.380],
    ["M7", 220.160, 90.180],
    ["M7", 220.160, 100.980],
    ["M7", 220.160, 111.780],
    ["M7", 220.160, 122.580],
    ["M7", 220.160, 133.380],
    ["M7", 220.160, 144.180],
    ["M7", 220.160, 154.980],
    ["M7", 220.160, 165.780],
    ["M7", 220.160, 176.580],
    ["M7", 220.160, 187.380],
    ["M7", 220.160, 198.180],
    ["M7", 241.760, 3.780],
    ["M7", 241.760, 14.580],
    ["M7", 241.760, 25.380],
    ["M7", 241.760, 36.180],
    ["M7", 241.760, 46.980],
    ["M7", 241.760, 57.780],
    ["M7", 241.760, 68.580],
    ["M7", 241.760, 79.380],
    ["M7", 241.760, 90.180],
    ["M7", 241.760, 100.980],
    ["M7", 241.760, 111.780],
    ["M7", 241.760, 122.580],
    ["M7", 241.760, 133.380],
    ["M7", 241.760, 144.180],
    ["M7", 241.760, 154.980],
    ["M7", 241.760, 165.780],
    ["M7", 241.760, 176.580],
    ["M7", 241.760, 187.380],
    ["M7", 241.760, 198.180],
    ["M7", 263.360, 3.780],
    ["M7", 263.360, 14.580],
    ["M7", 263.360, 25.380],
    ["M7", 263.360, 36.180],
    ["M7", 263.360, 46.980],
    ["M7", 263.360, 57.780],
    ["M7", 263.360, 68.580],
    ["M7", 263.360, 79.380],
    ["M7", 263.360, 90.180],
    ["M7", 263.360, 100.980],
    ["M7", 263.360, 111.780],
    ["M7", 263.360, 122.580],
    ["M7", 263.360, 133.380],
    ["M7", 263.360, 144.180],
    ["M7", 263.360, 154.980],
    ["M7", 263.360, 165.780],
    ["M7", 263.360, 176.580],
    ["M7", 263.360, 187.380],
    ["M7", 263.360, 198.180],
    ["M7", 284.960, 3.780],
    ["M7", 284.960, 14.580],
    ["M7", 284.960, 25.380],
    ["M7", 284.960, 36.180],
    ["M7", 284.960, 46.980],
    ["M7", 284.960, 57.780],
    ["M7", 284.960, 68.580],
    ["M7", 284.960, 79.380],
    ["M7", 284.960, 90.180],
    ["M7", 284.960, 100.980],
    ["M7", 284.960, 111.780],
    ["M7", 284.960, 122.580],
    ["M7", 284.960, 133.380],
    ["M7", 284.960, 144.180],
    ["M7", 284.960, 154.980],
    ["M7", 284.960, 165.780],
    ["M7", 284.960, 176.580],
    ["M7", 284.960, 187.380],
    ["M7", 284.960, 198.180],
    ["M7", 306.560, 3.780],
    ["M7", 306.560, 14.580],
    ["M7", 306.560, 25.380],
    ["M7", 306.560, 36.180],
    ["M7", 306.560, 46.980],
    ["M7", 306.560, 57.780],
    ["M7", 306.560, 68.580],
    ["M7", 306.560, 79.380],
    ["M7", 306.560, 90.180],
    ["M7", 306.560, 100.980],
    ["M7", 306.560, 111.780],
    ["M7", 306.560, 122.580],
    ["M7", 306.560, 133.380],
    ["M7", 306.560, 144.180],
    ["M7", 306.560, 154.980],
    ["M7", 306.560, 165.780],
    ["M7", 306.560, 176.580],
    ["M7", 306.560, 187.380],
    ["M7", 306.560, 198.180],
]
