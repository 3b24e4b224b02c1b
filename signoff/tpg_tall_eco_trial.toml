# =============================================================================
# tpg_tall_eco_trial.toml   Trial of a metal-only change, never released
# =============================================================================
# 'make eco-trial LEVEL=tpg_tall' takes two spares of the routed layout of
# the derivative into use, streams the changed layout and runs the frozen
# check of this file against the routed layout; 'make eco-trial-layout
# LEVEL=tpg_tall' runs the routing, DRC, LVS and slack checks on the
# changed layout. The trial changes function, so logic is not kept.

include = "signoff/tpg_tall.limits.toml"
design  = "design.json"

[files]
synth = "build/tall/synth/tpg_top.v"
def   = "build/tall/eco_trial/6_final.def"
gds   = "build/tall/eco_trial/6_final.gds"

[frozen]
start  = "build/tall/def/6_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change keeps every cell in its place and the block's pins and outline"

[[mode]]
name = "gen3"
sdc  = ["constraints/gen3.sdc"]

[[mode]]
name = "gen2"
sdc  = ["constraints/gen2.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"
