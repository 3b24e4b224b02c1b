# ============================================================================
# clock_domains.tcl   Functional clock of each register
# ============================================================================

# Instance name to the names of the clocks that reach its clock pin under the
# constraints loaded; the master of a generated clock does not count there.
proc register_clocks {} {
  set found [dict create]
  foreach pin [all_registers -clock_pins] {
    set names [lmap clock [get_property $pin clocks] { get_name $clock }]
    dict set found [[sta::sta_to_db_inst [$pin instance]] getName] $names
  }
  return $found
}
