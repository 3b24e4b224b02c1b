#!/bin/bash
# ============================================================================
# equiv_job.sh   Job file of the equivalence checker
# ============================================================================
# Run by equiv.mk, which sets the EQUIV_ variables. GOLDEN and CANDIDATE are
# relative to the folder of JOB and lie one folder below it.

set -euo pipefail
job=$1
golden=$2
candidate=$3

quoted() {
  local first=1
  printf '['
  for item in "$@"; do
    [ $first = 1 ] || printf ', '
    printf "'%s'" "$item"
    first=0
  done
  printf ']'
}

# Word-level reference with its black boxes, or a gate-level golden
if [ -f "$(dirname "$job")/$golden.boxes" ]; then
  golden_paths="['$golden', '$golden.boxes']"
  candidate_paths="['$candidate', '$golden.boxes']"
  coarse=true
else
  golden_paths="'$golden'"
  candidate_paths="'$candidate'"
  coarse=false
fi

# An x that the reference writer reports (a case arm with no value, say) may
# take any value in the netlist. Without one the netlist must match exactly.
golden_x=free
if [ -n "${EQUIV_FINDINGS:-}" ] && grep -Eq '^(x|undriven|full_case|parallel_case) ' "$EQUIV_FINDINGS"; then
  golden_x=dont_care
fi

# Several clocks, so the control rule is off: glitches on clocks and resets
# and clock domain crossings are not judged here.
cat > "$job" <<JOB
input_paths:
  - $golden_paths
  - $candidate_paths
verilog_design1_top: 'tpg_top'
verilog_design2_top: 'tpg_top'
liberty_files: $(quoted $EQUIV_LIBS)
mode: replace
golden_x: $golden_x
coarse_cells: $coarse
clock: $(quoted $EQUIV_CLOCKS)
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: $(quoted $EQUIV_HINTS)
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_BUDGET_S
report_json: report.json
log_file: checker.log
JOB
