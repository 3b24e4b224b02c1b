#!/usr/bin/env python3
# =============================================================================
# rate_switch_open_gate.py   Netlist copy with the Gen2 gate always open
# =============================================================================
# The enable of the clk_g2 clock gate is tied high, so at Gen3 the clock OR
# merges both sources and cuts their pulses short. The rate switch
# simulation must fail on this copy with a pulse under the limit.

import re
import sys

netlist_path, output_path = sys.argv[1], sys.argv[2]
text = open(netlist_path).read()

gate = re.compile(r"(ICGx\w+_ASAP7_75t_\w+\s+\\u_clkrst\.u_g2_gate\.u_icg\s+\()(.*?)(\);)", re.S)
match = gate.search(text)
if not match:
    sys.exit(f"rate_switch_open_gate: no clk_g2 clock gate in {netlist_path}")
pins, count = re.subn(r"\.ENA\(\s*[^()]*?\s*\)", ".ENA(1'b1)", match.group(2))
if count != 1:
    sys.exit(f"rate_switch_open_gate: {count} enable pins on the gate")
open(output_path, "w").write(text[:match.start()] + match.group(1) + pins + match.group(3) + text[match.end():])
