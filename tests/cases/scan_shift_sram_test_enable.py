#!/usr/bin/env python3
# =============================================================================
# scan_shift_sram_test_enable.py   Netlist copy with SRAM gates' test enable low
# =============================================================================
# Each macro clock gate then follows ce_in in shift, so the macro clock pins
# miss shift edges. The scan shift simulation must fail on it.

import re
import sys

netlist_path, output_path = sys.argv[1], sys.argv[2]
text = open(netlist_path).read()

gate = re.compile(r"^(\s*\w+\s+\\?\S*u_macro_gate\S*\s*\()(.*?)(\);)", re.S | re.M)
gates = 0


def tie_low(match):
    global gates
    pins, count = re.subn(r"\.SE\(\s*[^()]*?\s*\)", ".SE(1'b0)", match.group(2))
    if count != 1:
        sys.exit(f"scan_shift_sram_test_enable: {count} SE pins on {match.group(1).split()[1]}")
    gates += 1
    return match.group(1) + pins + match.group(3)


changed = gate.sub(tie_low, text)
if gates == 0:
    sys.exit(f"scan_shift_sram_test_enable: no SRAM clock gate in {netlist_path}")
open(output_path, "w").write(changed)
print(f"scan_shift_sram_test_enable: SE tied low on {gates} gates")
