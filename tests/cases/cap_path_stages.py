#!/usr/bin/env python3
# =============================================================================
# cap_path_stages.py   Capture path check on a stage removed and added
# =============================================================================
# Bit 17 of the capture bus loses its second stage (the flip-flop becomes an
# inverter, so the polarity stays right) or gains a third one in front of the
# first. scripts/check_cap_path.py must pass the netlist as given and fail
# both changed copies with the stage count.

import os
import re
import subprocess
import sys

netlist_path, work = sys.argv[1], sys.argv[2]
os.makedirs(work, exist_ok=True)
text = open(netlist_path).read()
check = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "check_cap_path.py")
bit = 17


def instance_of(stage):
    pattern = re.compile(r"\n\s*(\w+)\s+\\u_capture\.stage%d\[%d\]\S*\s*\((.*?)\);" % (stage, bit), re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"cap_path_stages: no flip-flop of stage {stage} for bit {bit} in {netlist_path}")
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(2)))
    return match, pins


def with_wires(changed, wires):
    header_end = changed.index(";", changed.index("module tpg_top")) + 1
    declarations = "".join(f"\n  wire {wire};" for wire in wires)
    return changed[:header_end] + declarations + changed[header_end:]


# Second stage replaced by an inverter
match, pins = instance_of(2)
bypass = f"\n  INVx1_ASAP7_75t_R cap_case_bypass (.A({pins['D']}), .Y({pins['QN']}));"
removed = text[:match.start()] + bypass + text[match.end():]

# A third stage in front of the first
match, pins = instance_of(1)
first = match.group(0).replace(f".D({pins['D']})", ".D(cap_case_into_first)")
extra = (f"\n  DFFHQNx1_ASAP7_75t_R cap_case_extra (.D({pins['D']}), .CLK({pins['CLK']}), .QN(cap_case_extra_out));"
         f"\n  INVx1_ASAP7_75t_R cap_case_invert (.A(cap_case_extra_out), .Y(cap_case_into_first));")
added = with_wires(text[:match.start()] + first + extra + text[match.end():],
                   ["cap_case_into_first", "cap_case_extra_out"])

cases = [("as given", netlist_path, 0, "PASS  cap_path"),
         ("second stage removed", os.path.join(work, "stage_removed.v"), 1, f"bit {bit}: 1 stages"),
         ("third stage added", os.path.join(work, "stage_added.v"), 1, f"bit {bit}: 3 stages")]
open(cases[1][1], "w").write(removed)
open(cases[2][1], "w").write(added)

failed = 0
for name, path, expected_status, expected_line in cases:
    run = subprocess.run([sys.executable, check, path], capture_output=True, text=True)
    seen = expected_line in run.stdout
    verdict = "as expected" if run.returncode == expected_status and seen else "NOT as expected"
    print(f"cap_path_stages: {name}: exit {run.returncode}, {verdict}")
    for line in run.stdout.splitlines()[:3]:
        print(f"    {line}")
    failed += verdict != "as expected"

if failed:
    print(f"FAIL  cap_path_stages  {failed} of {len(cases)} cases")
    sys.exit(1)
print(f"PASS  cap_path_stages  the check passed the netlist and failed both changed copies")
