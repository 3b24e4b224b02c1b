#!/bin/bash
# ============================================================================
# guide_overflow.sh   Open global route on a placement that cannot fit
# ============================================================================
# The guide step of the global route stage (flow/global_route_open.tcl) is
# run on the stage's DEF with every layer's reserve raised to 0.6, which
# leaves too few tracks, and one round of the router. It must stop with an
# error and write no guides.
# Run from the project root as 'make guidecheck-case'.

set -u
: "${GUIDE_DEF:?}" "${GUIDE_EXE:?}"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

[ -f "$GUIDE_DEF" ] || { echo "guide_overflow: no DEF of the global route stage"; exit 1; }
# One round in place of 30 keeps the run short; the step must still end
# with an error, since no round can remove the overflow.
sed 's/-congestion_iterations 30/-congestion_iterations 1/' flow/global_route_open.tcl > "$work/global_route_open.tcl"
cat > "$work/global_route_layers.tcl" <<'LAYERS'
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.6
LAYERS

GUIDE_FILE="$work/open.guide" GUIDE_CONGESTION="$work/congestion.rpt" FLOW_SCRIPTS="$work" \
  "$GUIDE_EXE" -exit -threads "${GUIDE_THREADS:-4}" "$work/global_route_open.tcl" > "$work/run.log" 2>&1
status=$?
grep -E "GRT-0116|GRT-0118|GRT-0119|^Total " "$work/run.log" | head -5

if [ $status -ne 0 ] && [ ! -s "$work/open.guide" ] && ! grep -q "global_route_open.tcl: guides written" "$work/run.log"; then
  echo "guide_overflow: PASS (the guide step failed as it must)"
  exit 0
fi
echo "guide_overflow: FAIL (exit $status)"
tail -5 "$work/run.log"
exit 1
