# ============================================================================
# synth.tcl   Synthesis of the flat netlist
# ============================================================================
# Run as: gatesyn tools/synth.tcl; the make include sets the variables below.

set top         $::env(SYNTH_TOP)
set sources     $::env(SYNTH_SOURCES)
set sdc_file    $::env(SYNTH_SDC)
set out_dir     $::env(SYNTH_OUT_DIR)
set cell_libs   $::env(SYNTH_CELL_LIBS)
set macro_libs  $::env(SYNTH_MACRO_LIBS)
set lef_files   $::env(SYNTH_LEF_FILES)
set dont_use    $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Cell libraries come first because the first file sets the time unit (ps).
read_liberty -dont_use $dont_use {*}$cell_libs {*}$macro_libs
read_lef {*}$lef_files

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The flow's netlist is flat. A measurement of each unit's size keeps the
# modules that SYNTH_KEEP names apart, with nothing optimized across them.
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy -ports $::env(SYNTH_KEEP)
}
read_rtl -top $top -language 1364-2005 {*}$sources

# Registers keep their names and polarity for the equivalence and RTL checks.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_thread_count $::env(SYNTH_THREADS)
read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -effort medium -stages $out_dir/stages

report_results                > $out_dir/results.rpt
report_cell_usage             > $out_dir/cells.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt
report_checks -path_count 20  > $out_dir/paths.rpt
write_netlist $out_dir/$top.v
