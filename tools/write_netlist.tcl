# ============================================================================
# write_netlist.tcl   Netlist of a saved layout stage
# ============================================================================
# Run as: laypnr -exit tools/write_netlist.tcl, with NETLIST_DB and NETLIST_OUT
# set. Tap, fill and decap cells carry no logic and are left out.

read_db $::env(NETLIST_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
