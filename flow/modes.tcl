# ============================================================================
# modes.tcl   Timing modes and scenes for the repairs
# ============================================================================
# Every repair after the tree sees gen3, gen2 and shift at both corners, so
# that hold in gen2 and in shift is mended with gen3. gen3 takes the flow's
# own corners; the other modes get scenes of their own.

set constraints_dir $::env(PROJECT_ROOT)/constraints
set ::clock_tree_built 1

read_sdc -mode gen3 $constraints_dir/gen3.sdc
set_propagated_clock [all_clocks]

foreach mode {gen2 shift} {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  read_sdc -mode $mode $constraints_dir/$mode.sdc
  set_propagated_clock [all_clocks]
}

set_mode gen3
