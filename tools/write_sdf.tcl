# ============================================================================
# write_sdf.tcl   Delays of a saved layout stage
# ============================================================================
# Run as: laypnr -exit tools/write_sdf.tcl, with SDF_DB, SDF_LIBS, SDF_RC and
# SDF_OUT set. Wires are estimated from the placement at every stage, so the
# figures of a routed stage are estimates too.

read_db $::env(SDF_DB)
foreach library $::env(SDF_LIBS) {
  read_liberty $library
}
source $::env(SDF_RC)

estimate_parasitics -placement
write_sdf -digits 1 $::env(SDF_OUT)
