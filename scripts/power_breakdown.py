#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py   Sign-off power by kind and by unit
# =============================================================================
"""Splits the sign-off power of one run by kind of cell and by unit.

Reads the run's power/instances.tsv and activity/activity.tcl, the final
DEF for the connectivity, and the macros' Liberty views for their pin
energies. A macro's power splits into the specification's fixed figure,
its clock-pin energy, its input pins, its Liberty leakage and the nets
that it drives.
Cells that flat synthesis left without a unit name (logic, repair and hold
buffers) take the unit of the first named cell that their output reaches.
"""

import argparse
import gzip
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="sign-off run folder (power/, activity/)")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--macro-lib", action="append", default=[], help="macro Liberty view")
parser.add_argument("--macro-mw", action="append", default=[], help="CELL=mW of the specification")
parser.add_argument("--label", default="")
arguments = parser.parse_args()

OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def fail(text):
    sys.exit(f"FAIL  power_breakdown  {text}")


def opener(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# -----------------------------------------------------------------------------
# Macro pin energies
# -----------------------------------------------------------------------------
# The first value of each pin's rise and fall table, in pJ (the views are
# flat in slew and load).
pin_energy = {}
for path in arguments.macro_lib:
    text = opener(path).read()
    cell = re.search(r"cell\s*\(\s*(\w+)\s*\)", text).group(1)
    energies = {}
    current = None
    table = None
    values = {}
    for line in text.splitlines():
        opened = re.match(r"\s*(?:pin|bus)\s*\(\s*(\w+)\s*\)", line)
        if opened:
            current = opened.group(1)
        power = re.match(r"\s*(rise_power|fall_power)\s*\(", line)
        if power:
            table = power.group(1)
        found = re.match(r'\s*values\s*\(\s*"([-0-9.e]+)', line)
        if found and table and current:
            values.setdefault(current, {})[table] = float(found.group(1))
            table = None
    for name, pair in values.items():
        if set(pair) == {"rise_power", "fall_power"}:
            energies[name] = (pair["rise_power"] + pair["fall_power"]) / 2.0
    if "clk" not in energies:
        fail(f"{path}: no clock pin energy")
    pin_energy[cell] = energies

spec_mw = {}
for item in arguments.macro_mw:
    cell, value = item.split("=")
    spec_mw[cell] = float(value)

# -----------------------------------------------------------------------------
# Instances and activity
# -----------------------------------------------------------------------------
instances = {}
with open(f"{arguments.run}/power/instances.tsv") as handle:
    header = handle.readline().rstrip("\n").split("\t")
    if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail("instances.tsv has an unknown header")
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"unparsed line in instances.tsv: {line.strip()}")
        instances[fields[0]] = (fields[1], *[float(value) for value in fields[2:]])
if not instances:
    fail("instances.tsv is empty")

# Transitions a second at each macro pin
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
macro_names = {name for name, row in instances.items() if row[0] in pin_energy}
pin_rate = defaultdict(dict)
with open(f"{arguments.run}/activity/activity.tcl") as handle:
    lines = handle.read().splitlines()
    # The file ends with the loop that applies the table.
    while lines and not lines[-1].startswith("set "):
        lines.pop()
    for line in lines:
        match = ACTIVITY.match(line.strip())
        if not match:
            fail(f"unparsed activity line: {line.strip()[:80]}")
        pin = match.group(1).replace("\\", "")
        owner, _, port = pin.rpartition(".")
        if owner in macro_names:
            pin_rate[owner][re.sub(r"\[\d+\]$", "", port)] = pin_rate[owner].get(re.sub(r"\[\d+\]$", "", port), 0.0) \
                + float(match.group(2))
for name in macro_names:
    if "clk" not in pin_rate[name]:
        fail(f"no activity on the clock pin of {name}")

# -----------------------------------------------------------------------------
# Connectivity: where each unnamed cell's output goes
# -----------------------------------------------------------------------------
sinks_of = defaultdict(list)
with open(arguments.def_file) as handle:
    in_nets = False
    buffer = ""
    for line in handle:
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        buffer += line
        if ";" not in line:
            continue
        head = buffer.split("+", 1)[0]
        buffer = ""
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        drivers = [inst.replace("\\", "") for inst, pin in pins if pin in OUTPUTS or pin.startswith("rd_out")]
        loads = [inst.replace("\\", "") for inst, pin in pins if not (pin in OUTPUTS or pin.startswith("rd_out"))]
        for driver in drivers:
            sinks_of[driver].extend(loads)


def unit_of_name(name):
    parts = name.split(".")
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return None
    if parts[0] in ("u_front", "u_back") and len(parts) > 2 and parts[1].startswith("u_"):
        return parts[0] + "." + re.sub(r"\[\d+\]$", "<k>", parts[1])
    return parts[0]


unit_cache = {}


def unit_of(name):
    if name in unit_cache:
        return unit_cache[name]
    own = unit_of_name(name)
    if own:
        unit_cache[name] = own
        return own
    seen = {name}
    frontier = [name]
    found = None
    for _ in range(64):
        following = []
        for item in frontier:
            for load in sinks_of.get(item, []):
                if load in seen or load == "PIN":
                    continue
                seen.add(load)
                unit = unit_of_name(load)
                if unit:
                    found = unit
                    break
                following.append(load)
            if found:
                break
        if found or not following:
            break
        frontier = following
    unit_cache[name] = found or "(ports)"
    return unit_cache[name]


# -----------------------------------------------------------------------------
# Kinds
# -----------------------------------------------------------------------------
def kind_of(name, cell):
    if cell in pin_energy:
        return "macro"
    if cell.startswith("ICG") or name.startswith("clkbuf_") or name.startswith("clkload") \
            or name.startswith("u_clkrst.") and not cell.startswith(("DFF", "SDF", "ASYNC")):
        return "clock"
    if cell.startswith(("DFF", "SDF", "ASYNC", "DHL", "DLL")):
        return "flop"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill"
    return "logic"


totals = defaultdict(float)
by_unit = defaultdict(lambda: defaultdict(float))
macro_rows = []
for name, (cell, internal, switching, leakage, total) in instances.items():
    kind = kind_of(name, cell)
    unit = unit_of(name) if kind not in ("clock", "fill") else "(clock tree and mux)" if kind == "clock" else "(fill and taps)"
    if kind == "macro":
        # The timer's internal power of a macro is its clock pin's energy at
        # the pin's activity plus its input pins'; leakage and the read-data
        # nets it drives are columns of their own.
        rates = pin_rate[name]
        clock_w = rates["clk"] * pin_energy[cell]["clk"] * 1e-12
        other_w = internal - clock_w
        fixed_w = spec_mw.get(cell, 0.0) * 1e-3
        totals["macro_fixed"] += fixed_w
        totals["macro_clock"] += clock_w
        totals["macro_pins"] += other_w
        totals["macro_leakage"] += leakage
        totals["macro_nets"] += switching
        macro_rows.append((name, cell, rates["clk"], clock_w, other_w, fixed_w, leakage + switching, total))
    else:
        totals[f"{kind}_dynamic"] += internal + switching
        totals["leakage"] += leakage
        if cell.endswith("_SL"):
            totals["leakage_slvt"] += leakage
    fixed = spec_mw.get(cell, 0.0) * 1e-3 if kind == "macro" else 0.0
    by_unit[unit]["total"] += total + fixed
    by_unit[unit][kind] += total + fixed
# The specification's macro figure comes on top of the Liberty power.
total_w = sum(row[4] for row in instances.values()) + totals["macro_fixed"]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def mw(value):
    return f"{value * 1e3:9.2f}"


print(f"# Power by kind and by unit{(' of ' + arguments.label) if arguments.label else ''} "
      f"(scripts/power_breakdown.py on {arguments.run})")
print(f"total                                   {mw(total_w)} mW")
print()
print("kind                                           mW")
rows = [
    ("macro power of the specification", totals["macro_fixed"]),
    ("macro clock-pin energy", totals["macro_clock"]),
    ("macro input pins", totals["macro_pins"]),
    ("macro leakage (Liberty)", totals["macro_leakage"]),
    ("macro read-data nets", totals["macro_nets"]),
    ("clock tree buffers, clock gates, clock mux", totals["clock_dynamic"]),
    ("flip-flops", totals["flop_dynamic"]),
    ("combinational logic and buffers", totals["logic_dynamic"]),
    ("fill and taps", totals["fill_dynamic"]),
    ("leakage of standard cells", totals["leakage"]),
    ("  of it SLVT", totals["leakage_slvt"]),
]
for label, value in rows:
    print(f"{label:44} {mw(value)}")
check = sum(value for label, value in rows if not label.startswith("  "))
if abs(check - total_w) > 1e-6:
    fail(f"kinds add up to {check * 1e3:.3f} mW, not {total_w * 1e3:.3f}")
print()
print(f"{'unit':40} {'total':>9} {'macro':>9} {'clock':>9} {'flop':>9} {'logic':>9}")
for unit in sorted(by_unit, key=lambda item: -by_unit[item]["total"]):
    parts = by_unit[unit]
    print(f"{unit:40} {mw(parts['total'])} {mw(parts['macro'])} {mw(parts['clock'])} {mw(parts['flop'])} {mw(parts['logic'])}")
print()
print(f"{'macro':36} {'clock pin edges/s':>17} {'clock':>8} {'pins':>8} {'spec':>8} {'leak+nets':>9} {'total':>8}")
for name, cell, rate, clock_w, other_w, fixed_w, rest_w, total in sorted(macro_rows):
    print(f"{name:36} {rate:17.4e} {clock_w * 1e3:8.3f} {other_w * 1e3:8.3f} {fixed_w * 1e3:8.3f} {rest_w * 1e3:8.3f} "
          f"{(total + fixed_w) * 1e3:8.3f}")
