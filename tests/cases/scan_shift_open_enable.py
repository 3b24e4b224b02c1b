#!/usr/bin/env python3
# =============================================================================
# scan_shift_open_enable.py   Netlist copy with one scan enable tied low
# =============================================================================
# The first stage of capture bit 5 takes its functional input in shift, so
# the chain through it breaks. The scan shift simulation must fail on it.

import re
import sys

netlist_path, output_path = sys.argv[1], sys.argv[2]
text = open(netlist_path).read()

flop = re.compile(r"(SDFH\w+\s+\\u_capture\.stage1\[5\]\S*\s*\()(.*?)(\);)", re.S)
match = flop.search(text)
if not match:
    sys.exit(f"scan_shift_open_enable: no scan flip-flop for capture bit 5 in {netlist_path}")
pins, count = re.subn(r"\.SE\(\s*[^()]*?\s*\)", ".SE(1'b0)", match.group(2))
if count != 1:
    sys.exit(f"scan_shift_open_enable: {count} SE pins on the flip-flop")
open(output_path, "w").write(text[:match.start()] + match.group(1) + pins + match.group(3) + text[match.end():])
