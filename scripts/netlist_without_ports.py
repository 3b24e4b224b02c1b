#!/usr/bin/env python3
# =============================================================================
# netlist_without_ports.py   Copy of a netlist with top ports removed
# =============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
parser.add_argument("netlist")
parser.add_argument("output")
arguments = parser.parse_args()

text = open(arguments.netlist).read()

# Top module header and body
header = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"netlist_without_ports: no module {arguments.top} in {arguments.netlist}")
body_end = text.find("endmodule", header.end())
body = text[header.end():body_end]

# Ports out of the header, declarations turned into wires
ports = [name.strip() for name in header.group(1).split(",")]
for port in arguments.port:
    if port not in ports:
        sys.exit(f"netlist_without_ports: {port} is not a port of {arguments.top}")
    ports.remove(port)
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    body, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", body)
    if count != 1:
        sys.exit(f"netlist_without_ports: {count} output declarations of {port}, expected 1")

new_header = f"module {arguments.top}(" + ", ".join(ports) + ");"
with open(arguments.output, "w") as output:
    output.write(text[:header.start()] + new_header + body + text[body_end:])
