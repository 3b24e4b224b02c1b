# ============================================================================
# macro_stores.tcl   SRAM macros by store, and placing helpers
# ============================================================================

# ----------------------------------------------------------------------------
# Macros by store
# ----------------------------------------------------------------------------
set script_store {}
set pattern_store {}
set replay_data {}
set outstanding {}
set replay_index {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  switch -glob -- $master {
    fakeram_256x128 {
      if {[string match *u_script* $name]} { lappend script_store $inst } else { lappend pattern_store $inst }
    }
    fakeram_256x64 {
      if {[string match *u_replay* $name]} { lappend replay_data $inst } else { lappend outstanding $inst }
    }
    fakeram7_256x32 { lappend replay_index $inst }
  }
}

proc by_name {insts} {
  set named {}
  foreach inst $insts { lappend named [list [$inst getName] $inst] }
  lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }
}

foreach {store count} {script_store 4 pattern_store 8 replay_data 16 outstanding 1 replay_index 1} {
  if {[llength [set $store]] != $count} {
    utl::error FLW 901 "macro_stores.tcl: found [llength [set $store]] macros of $store, expected $count"
  }
  set $store [by_name [set $store]]
}

# ----------------------------------------------------------------------------
# Placing
# ----------------------------------------------------------------------------
# Locations are snapped to rows and M4 tracks in y. In x they stay where the
# exact widths put them, on the manufacturing grid.
proc put {inst x y orient} {
  set location [list [snap $x 0.001] [snap $y $::grid_y]]
  place_macro -macro_name [$inst getName] -location $location -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc width_of {inst}  { lindex [macro_size [[$inst getMaster] getName]] 0 }
proc height_of {inst} { lindex [macro_size [[$inst getMaster] getName]] 1 }
