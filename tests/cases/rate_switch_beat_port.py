#!/usr/bin/env python3
# =============================================================================
# rate_switch_beat_port.py   Netlist copy with a wrong tx_beat port
# =============================================================================
# The tx_beat port is cut from its output buffer and driven by an assignment
# instead. With "high" it stays high, so at Gen1 the link layer takes every
# beat twice. With "odd" it is held low while tx_seq is odd, so the block
# sends every second TLP without the link layer taking it. The rate switch
# simulation must find repeated beats on the first copy and lost beats on
# the second.

import re
import sys

netlist_path, output_path, mode = sys.argv[1], sys.argv[2], sys.argv[3]
drive = {"high": "1'b1", "odd": "tx_beat_buffered & ~tx_seq[0]"}
if mode not in drive:
    sys.exit(f"rate_switch_beat_port: mode {mode} is not one of {', '.join(drive)}")
text = open(netlist_path).read()

top = re.search(r"^module tpg_top\b.*?^endmodule", text, re.S | re.M)
if not top:
    sys.exit(f"rate_switch_beat_port: no tpg_top in {netlist_path}")
body = top.group(0)

body, count = re.subn(r"\.Y\(tx_beat\)", ".Y(tx_beat_buffered)", body)
if count != 1:
    sys.exit(f"rate_switch_beat_port: {count} drivers of tx_beat")
body, count = re.subn(r"^(\s*output\s+tx_beat\s*;\s*\n)", r"\1 wire tx_beat_buffered;\n", body, flags=re.M)
if count != 1:
    sys.exit("rate_switch_beat_port: no declaration of the tx_beat port")
body = body[:-len("endmodule")] + f" assign tx_beat = {drive[mode]};\nendmodule"

open(output_path, "w").write(text[:top.start()] + body + text[top.end():])
