#!/bin/bash
# ============================================================================
# check_floorplan_turned_macro.sh   Floorplan check on a turned SRAM
# ============================================================================
# The placed DEF with one SRAM turned to R180 (S); check_floorplan.tcl must
# report the orientation and pin channel faults and exit with 1.
# Run from the project root as 'make floorcheck-case'.

set -u
build=${FLOW_BUILD:-build/flow}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

awk '!done && /fakeram_256x64/ && /\+ (FIXED|FIRM|PLACED)/ { sub(/ F?N ;/, " S ;"); done = 1 } { print }' \
  "$build/def/3_place.def" > "$work/turned.def"
grep -q ' S ;' "$work/turned.def" || { echo "check_floorplan_turned_macro: no SRAM to turn"; exit 1; }

lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
CHECK_DEF=$work/turned.def \
CHECK_LEFS="$lef/asap7_tech_1x_201209.lef $lef/asap7sc7p5t_28_R_1x_220121a.lef $lef/asap7sc7p5t_28_L_1x_220121a.lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef $lef/fakeram_256x128.lef $lef/fakeram_256x64.lef $lef/fakeram7_256x32.lef" \
CHECK_OUTLINE=$build/outline.mk CHECK_CONFIG=flow/config.mk CHECK_LIMITS=signoff/tpg.limits.toml \
CHECK_NETLIST=$build/synth/tpg_top.v \
  ${PNR_EXE:?} -exit scripts/check_floorplan.tcl > "$work/check.log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$work/check.log"

if [ $status -ne 0 ] && grep -q '^FAIL  orientation' "$work/check.log"; then
  echo "check_floorplan_turned_macro: PASS (the check failed as it must)"
  exit 0
fi
echo "check_floorplan_turned_macro: FAIL (exit $status)"
exit 1
