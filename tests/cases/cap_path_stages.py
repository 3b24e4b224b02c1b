#!/usr/bin/env python3
# =============================================================================
# cap_path_stages.py   Capture path check on a stage removed and added
# =============================================================================
# Bit 17 of the capture bus loses its second stage (the flip-flop becomes an
# inverter, so the polarity stays right) or gains a third one in front of the
# first. scripts/check_cap_path.py must pass the netlist as given and fail
# both changed copies with the stage count. Its first stage is then clocked
# through a copy of the capture clock multiplexer, which must pass when the
# copy has the multiplexer's inputs and fail when one input differs.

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

# First stage clocked through a copy of the capture clock multiplexer
mux_match = re.search(r"\n\s*(\w+)\s+\\u_clkrst\.u_cap_test_mux\.u_mux\s*\((.*?)\);", text, re.S)
if not mux_match:
    sys.exit(f"cap_path_stages: no capture clock multiplexer in {netlist_path}")
mux_cell = mux_match.group(1)
mux_pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", mux_match.group(2)))


def copy_case(pins_of_copy):
    match, pins = instance_of(1)
    first = match.group(0).replace(f".CLK({pins['CLK']})", ".CLK(cap_case_copy_clk)")
    connections = ", ".join(f".{pin}({net})" for pin, net in pins_of_copy.items() if pin != "Y")
    copy = f"\n  {mux_cell} cap_case_copy ({connections}, .Y(cap_case_copy_clk));"
    return with_wires(text[:match.start()] + first + copy + text[match.end():], ["cap_case_copy_clk"])


wrong_pins = dict(mux_pins)
wrong_pins["A1"] = mux_pins["B1"]

cases = [("as given", netlist_path, 0, "PASS  cap_path"),
         ("faithful copy of the clock multiplexer", os.path.join(work, "mux_copy.v"), 0, "PASS  cap_path"),
         ("copy of the clock multiplexer with another input", os.path.join(work, "mux_copy_wrong.v"), 1,
          "clock passes cap_case_copy"),
         ("second stage removed", os.path.join(work, "stage_removed.v"), 1, f"bit {bit}: 1 stages"),
         ("third stage added", os.path.join(work, "stage_added.v"), 1, f"bit {bit}: 3 stages")]
open(cases[1][1], "w").write(copy_case(mux_pins))
open(cases[2][1], "w").write(copy_case(wrong_pins))
open(cases[3][1], "w").write(removed)
open(cases[4][1], "w").write(added)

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
print(f"PASS  cap_path_stages  the check passed the netlist and the faithful copy, and failed the other copies")
