# ============================================================================
# write_sdf.tcl   Delays of a saved layout stage
# ============================================================================

read_db $::env(SDF_DB)
foreach library $::env(SDF_LIBS) {
  read_liberty $library
}
source $::env(SDF_RC)

# Wires extracted or estimated
if {$::env(SDF_PARASITICS) eq "extract"} {
  extract_parasitics -ext_model_file $::env(SDF_RULES) -for_timing
} else {
  estimate_parasitics -placement
}

write_sdf -digits 1 $::env(SDF_OUT)
