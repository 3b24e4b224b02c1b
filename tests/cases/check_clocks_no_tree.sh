#!/bin/bash
# ============================================================================
# check_clocks_no_tree.sh   Clock check on a layout without its tree
# ============================================================================
# The placed DEF has no clock tree, so every sink hangs on one net from the
# mux; check_clocks.tcl must report the insertion and exit with 1.
# Run from the project root as 'make clockcheck-case'.

set -u
build=${FLOW_BUILD:-build/flow}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

[ -f "$build/def/3_place.def" ] || { echo "check_clocks_no_tree: no placed DEF"; exit 1; }

CHECK_DEF=$build/def/3_place.def CHECK_SPEF= CHECK_LEFS="${CHECK_LEFS:?}" CHECK_LIBS="${CHECK_LIBS:?}" \
CHECK_SDC=constraints/gen3.sdc CHECK_MODE=gen3 CHECK_CORNER=slow CHECK_RC="${CHECK_RC:?}" \
  ${TIMER_COMMAND:?} scripts/check_clocks.tcl > "$work/check.log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$work/check.log"

if [ $status -ne 0 ] && grep -q '^FAIL  core_clk.insertion' "$work/check.log"; then
  echo "check_clocks_no_tree: PASS (the check failed as it must)"
  exit 0
fi
echo "check_clocks_no_tree: FAIL (exit $status)"
exit 1
