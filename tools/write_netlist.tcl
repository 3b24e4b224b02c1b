# ============================================================================
# write_netlist.tcl   Netlist of a saved layout stage
# ============================================================================
# Tap, fill and decap cells carry no logic and are left out.

read_db $::env(NETLIST_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
