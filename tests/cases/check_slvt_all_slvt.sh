#!/bin/bash
# ============================================================================
# check_slvt_all_slvt.sh   SLVT check on a layout of SLVT cells only
# ============================================================================
# Every RVT and LVT cell of the clock-tree DEF is swapped for its SLVT twin;
# check_slvt.tcl must report the share and exit with 1.
# Run from the project root as 'make slvtcheck-case'.

set -u
build=${FLOW_BUILD:-build/flow}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

[ -f "$build/def/4_cts.def" ] || { echo "check_slvt_all_slvt: no clock-tree DEF"; exit 1; }
sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/(_ASAP7_75t)_(R|L)( |$)/\1_SL\3/' "$build/def/4_cts.def" > "$work/slvt.def"

CHECK_DEF=$work/slvt.def CHECK_LEFS="${CHECK_LEFS:?}" ${TIMER_COMMAND:?} scripts/check_slvt.tcl > "$work/check.log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$work/check.log"

if [ $status -ne 0 ] && grep -q '^FAIL  slvt_share' "$work/check.log"; then
  echo "check_slvt_all_slvt: PASS (the check failed as it must)"
  exit 0
fi
echo "check_slvt_all_slvt: FAIL (exit $status)"
exit 1
