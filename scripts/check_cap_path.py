#!/usr/bin/env python3
# =============================================================================
# check_cap_path.py   Two cap_clk stages on every capture bit
# =============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import (BUFFER_CELL, INVERTER_CELL, REGISTER_CELL, REGISTER_OUTPUTS,
                          Netlist, NetlistError)

parser = argparse.ArgumentParser()
parser.add_argument("--top", default="tpg_top")
parser.add_argument("--stages", type=int, default=2)
parser.add_argument("--width", type=int, default=272)
parser.add_argument("--clock", default="cap_clk")
parser.add_argument("--clock-mux", default="u_clkrst.u_cap_test_mux.u_mux")
parser.add_argument("--scan-port", default="scan_out")
parser.add_argument("netlist")
arguments = parser.parse_args()

try:
    netlist = Netlist(arguments.netlist, arguments.top)
except (NetlistError, OSError) as error:
    print(f"FAIL  cap_path  netlist not read: {error}")
    sys.exit(1)

instances = netlist.instances


def is_repeater(cell):
    return bool(BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell))


# -----------------------------------------------------------------------------
# Clock of a register
# -----------------------------------------------------------------------------
# Back from the clock pin through buffers and inverters to the capture clock
# test multiplexer, and from its functional input to the port. A copy that
# the layout's repairs made of the multiplexer counts as the multiplexer if
# it is the same cell with every input on the same net.
clock_mux = instances.get(arguments.clock_mux)


def is_clock_mux(name, instance):
    if name == arguments.clock_mux:
        return True
    if clock_mux is None or instance.cell != clock_mux.cell:
        return False
    inputs = [pin for pin in clock_mux.pins if pin != "Y"]
    return all(pin in instance.pins and netlist.resolve(instance.pins[pin][0]) == netlist.resolve(clock_mux.pins[pin][0])
               for pin in inputs)


def clock_source(net):
    inverted = False
    for _ in range(200):
        driver = netlist.driver.get(net)
        if driver is None:
            return None, f"clock net {net} has no driver"
        name, pin = driver
        if name == "<port>":
            return pin, "inverted" if inverted else ""
        instance = instances[name]
        if is_repeater(instance.cell):
            inverted ^= bool(INVERTER_CELL.match(instance.cell))
            net = netlist.resolve(instance.pins["A"][0])
        elif is_clock_mux(name, instance):
            net = netlist.resolve(instance.pins["A1"][0])
        else:
            return None, f"clock passes {name} ({instance.cell})"
    return None, "clock path too long"


# -----------------------------------------------------------------------------
# Data path of one bit
# -----------------------------------------------------------------------------
# Forward from a net through buffers and inverters to register data pins and
# output ports. Scan inputs and scan outputs are left out, because the chains
# only observe the stages while scan_en holds them off.
def forward(net):
    reached = []
    inverted_at = {}
    pending = [(net, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            if name == "<port>":
                if not pin.startswith(arguments.scan_port + "["):
                    reached.append(("port", pin, inverted))
                continue
            instance = instances[name]
            if is_repeater(instance.cell):
                output = netlist.resolve(instance.pins["Y"][0])
                pending.append((output, inverted ^ bool(INVERTER_CELL.match(instance.cell))))
            elif REGISTER_CELL.match(instance.cell) and pin == "D":
                reached.append(("register", name, inverted))
            elif REGISTER_CELL.match(instance.cell) and pin == "SI":
                continue
            else:
                reached.append(("other", f"{name}/{pin} ({instance.cell})", inverted))
    return reached


def trace_bit(bit):
    start = f"cap_in_data[{bit}]"
    target = f"cap_out_data[{bit}]"
    stages = []
    inverted = False
    net = netlist.resolve(start)
    while True:
        reached = forward(net)
        if len(reached) != 1:
            found = ", ".join(f"{kind} {where}" for kind, where, _ in reached) or "nothing"
            return stages, f"after {len(stages)} stages the path reaches {found}"
        kind, where, flipped = reached[0]
        inverted ^= flipped
        if kind == "port":
            if where != target:
                return stages, f"reaches {where}"
            if inverted:
                return stages, "arrives inverted"
            return stages, None
        if kind == "other":
            return stages, f"passes {where}"
        instance = instances[where]
        source, note = clock_source(netlist.resolve(instance.pins["CLK"][0]))
        if source != arguments.clock or note:
            return stages, f"{where} is clocked from {source or '?'} {note}".strip()
        stages.append(where)
        if len(stages) > arguments.stages + 4:
            return stages, "more stages than can be counted"
        output = next((pin for pin in REGISTER_OUTPUTS if pin in instance.pins), None)
        if output is None:
            return stages, f"{where} has no output"
        inverted ^= REGISTER_OUTPUTS[output]
        net = netlist.resolve(instance.pins[output][0])


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
failures = []
for bit in range(arguments.width):
    stages, fault = trace_bit(bit)
    if fault is None and len(stages) != arguments.stages:
        fault = f"{len(stages)} stages"
    if fault:
        failures.append((bit, stages, fault))

for bit, stages, fault in failures[:20]:
    print(f"cap_path: bit {bit}: {fault}; stages: {' '.join(stages) or 'none'}")
if failures:
    print(f"FAIL  cap_path  {len(failures)} of {arguments.width} bits without exactly "
          f"{arguments.stages} {arguments.clock} stages")
    sys.exit(1)
print(f"PASS  cap_path  {arguments.width} bits, each through exactly {arguments.stages} "
      f"{arguments.clock} stages and buffers alone")
