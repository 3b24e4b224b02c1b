#!/usr/bin/env python3
# =============================================================================
# scan_chains.py   Length and polarity of every stitched scan chain
# =============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import BUFFER_CELL, INVERTER_CELL, REGISTER_CELL, REGISTER_OUTPUTS, Netlist, NetlistError

parser = argparse.ArgumentParser()
parser.add_argument("--top", default="tpg_top")
parser.add_argument("--chains", type=int, default=16)
parser.add_argument("--plusargs", help="file for the simulator's plusargs")
parser.add_argument("netlist")
arguments = parser.parse_args()

try:
    netlist = Netlist(arguments.netlist, arguments.top)
except (NetlistError, OSError) as error:
    print(f"FAIL  scan_chains  netlist not read: {error}")
    sys.exit(1)

instances = netlist.instances


# Scan inputs and scan_out ports reached from a net through buffers and inverters
def next_stops(net):
    stops = []
    pending = [(netlist.resolve(net), False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            if name == "<port>":
                if pin.startswith("scan_out["):
                    stops.append(("port", pin, inverted))
                continue
            cell = instances[name].cell
            if BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
                output = netlist.resolve(instances[name].pins["Y"][0])
                pending.append((output, inverted ^ bool(INVERTER_CELL.match(cell))))
            elif REGISTER_CELL.match(cell) and pin == "SI":
                stops.append(("register", name, inverted))
    return stops


failures = []
chains = []
visited = set()
for index in range(arguments.chains):
    port = f"scan_in[{index}]"
    if port not in netlist.driver:
        failures.append(f"chain {index}: no port {port}")
        continue
    length = 0
    inverted = False
    net = port
    while True:
        stops = next_stops(net)
        if len(stops) != 1:
            found = ", ".join(f"{kind} {where}" for kind, where, _ in stops) or "nothing"
            failures.append(f"chain {index}: after {length} flip-flops the chain reaches {found}")
            break
        kind, where, flipped = stops[0]
        inverted ^= flipped
        if kind == "port":
            if where != f"scan_out[{index}]":
                failures.append(f"chain {index}: ends at {where}")
            else:
                chains.append((index, length, inverted))
            break
        if where in visited:
            failures.append(f"chain {index}: {where} is reached twice")
            break
        visited.add(where)
        length += 1
        instance = instances[where]
        output = next((pin for pin in REGISTER_OUTPUTS if pin in instance.pins), None)
        inverted ^= REGISTER_OUTPUTS[output]
        net = instance.pins[output][0]

# Every scan flip-flop on exactly one chain
unchained = [name for name, instance in instances.items()
             if instance.cell.startswith("SDF") and name not in visited]
if unchained:
    failures.append(f"{len(unchained)} scan flip-flops on no chain, such as {unchained[0]}")

for index, length, inverted in chains:
    print(f"scan_chains: chain {index:2d}  {length:5d} flip-flops  {'inverting' if inverted else 'in phase'}")
for failure in failures:
    print(f"scan_chains: {failure}")
if failures:
    print(f"FAIL  scan_chains  {len(failures)} faults")
    sys.exit(1)

if arguments.plusargs:
    with open(arguments.plusargs, "w") as plusargs:
        for index, length, inverted in chains:
            plusargs.write(f"+chain_length_{index}={length} +chain_inverted_{index}={int(inverted)}\n")
print(f"PASS  scan_chains  {len(chains)} chains, {len(visited)} flip-flops, longest {max(c[1] for c in chains)}")
