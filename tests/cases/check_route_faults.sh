#!/bin/bash
# ============================================================================
# check_route_faults.sh   Route check on a fault and a negative slack
# ============================================================================
# The routed reports with one router fault added and the gen2 slow setup
# slack made negative; check_route.tcl must report both and exit with 1.
# Run from the project root as 'make routecheck-case'.

set -u
reports=${FLOW_REPORTS:?}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

[ -f "$reports/5_route_timing.rpt" ] || { echo "check_route_faults: no routed slack report"; exit 1; }
cp "$reports/5_route_drc.rpt" "$work/faults.rpt"
printf 'violation type: Short\n\tsrcs: net:a net:b\n\tbbox = (1.0, 1.0) - (1.1, 1.1) on Layer M2\n' >> "$work/faults.rpt"
awk '$1 == "gen2_slow" && NF == 5 { $2 = "-12.5" } { print }' "$reports/5_route_timing.rpt" > "$work/slack.rpt"

tclsh scripts/check_route.tcl "$work/faults.rpt" "$work/slack.rpt" > "$work/check.log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$work/check.log"

if [ $status -ne 0 ] && grep -q '^FAIL  router_faults' "$work/check.log" && grep -q '^FAIL  slack.gen2_slow' "$work/check.log"; then
  echo "check_route_faults: PASS (the check failed as it must)"
  exit 0
fi
echo "check_route_faults: FAIL (exit $status)"
exit 1
