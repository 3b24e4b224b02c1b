#!/usr/bin/env python3
# =============================================================================
# check_spares.py   Spare clusters, ties, clocks and reach in a DEF
# =============================================================================

import argparse
import collections
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--mix", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--plan")
parser.add_argument("--reach", type=float, default=30.0)
parser.add_argument("--ties", type=int, default=3)
parser.add_argument("--clock-root", default="u_clkrst.u_core_test_mux.u_mux/Y")
parser.add_argument("--unit-clock", action="append", default=[], metavar="ORIGIN=ROOT")
parser.add_argument("--used", help="spares taken into use by a change: name and function on each line")
arguments = parser.parse_args()

TIE_MASTER = "TIELOx1_ASAP7_75t_R"
TIE_OUTPUTS = {"TIELO": "L", "TIEHI": "H"}
SPARE_NAME = re.compile(r"^spare_c(\d{3})_([A-Za-z0-9]+)_(\d+)$")
TREE_CELL = re.compile(r"^(BUF|CKINV|INV)")
REPEATER_CELL = re.compile(r"^(BUF|CKINV|INV|HB)")
TEST_NETS = ("scan_en", "clock_test", "chain")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
STATEMENT_END = re.compile(r"(?:^|\s)[+;]")
ROTATED = {"E", "W", "FE", "FW"}

Kind = collections.namedtuple("Kind", "name master count inputs clock tests outputs")


class ReadError(Exception):
    pass


faults = collections.Counter()


def fail(check, item, detail):
    faults[check] += 1
    print(f"FAIL  {check + '.' + item:<36} {detail}")


# -----------------------------------------------------------------------------
# Mix, plan and LEF
# -----------------------------------------------------------------------------
# Six columns, or seven with test pins (PIN=NET, NET one of TEST_NETS)
# ahead of the outputs. Every line must have the same number.
def read_mix(path):
    mix = []
    columns = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            columns = columns or len(fields)
            if (len(fields) != columns or columns not in (6, 7) or not re.fullmatch(r"[A-Za-z0-9]+", fields[0])
                    or fields[0] == "tie" or not fields[2].isdigit() or int(fields[2]) < 1):
                raise ReadError(f"{path}:{number}: unread line: {line.strip()}")
            name, master, count, inputs, clock = fields[:5]
            tests = []
            for test in (fields[5].split(",") if columns == 7 and fields[5] != "-" else []):
                pin, _, net = test.partition("=")
                if not pin or net not in TEST_NETS:
                    raise ReadError(f"{path}:{number}: unread test pin {test}")
                tests.append((pin, net))
            if any(kind.name == name for kind in mix):
                raise ReadError(f"{path}:{number}: kind {name} given twice")
            mix.append(Kind(name, master, int(count), [] if inputs == "-" else inputs.split(","),
                            None if clock == "-" else clock, tests,
                            [] if fields[-1] == "-" else fields[-1].split(",")))
    if not mix:
        raise ReadError(f"{path}: no kind")
    return mix


def read_plan(path):
    plan = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 2 or not all(line.startswith("#") for line in lines[:2]):
        raise ReadError(f"{path}: no header")
    for number, line in enumerate(lines[2:], 3):
        fields = line.split()
        if (len(fields) != 4 or not re.fullmatch(r"spare_c\d{3}", fields[0])
                or not re.fullmatch(r"-?[\d.]+", fields[2]) or not re.fullmatch(r"-?[\d.]+", fields[3])):
            raise ReadError(f"{path}:{number}: unread line: {line}")
        plan[fields[0]] = fields[1]
    if not plan:
        raise ReadError(f"{path}: no cluster")
    return plan


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        block = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                key = fields[0]
                if key == "MACRO" and len(fields) == 2:
                    name = fields[1]
                    macros[name] = {"class": None, "size": None, "pins": {}}
                    block = None
                elif name is None:
                    continue
                elif key == "END":
                    if block == "OBS" or (block and fields[1:2] == [block]):
                        block = None
                    elif not block and fields[1:2] == [name]:
                        name = None
                elif block:
                    if key == "DIRECTION" and block != "OBS":
                        macros[name]["pins"][block] = fields[1]
                elif key in ("PIN", "OBS"):
                    block = fields[1] if key == "PIN" else "OBS"
                    if key == "PIN":
                        macros[name]["pins"][fields[1]] = None
                elif key == "CLASS" and macros[name]["class"] is None:
                    macros[name]["class"] = fields[1]
                elif key == "SIZE":
                    macros[name]["size"] = (float(fields[1]), float(fields[3]))
    for name, macro in macros.items():
        if macro["size"] is None:
            raise ReadError(f"LEF macro {name} has no SIZE")
    return macros


def read_used(path):
    used = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split(None, 1)
            if len(fields) != 2 or not SPARE_NAME.match(fields[0]) or fields[0] in used:
                raise ReadError(f"{path}:{number}: unread line: {line.strip()}")
            used[fields[0]] = fields[1]
    if not used:
        raise ReadError(f"{path}: no spare")
    return used


# -----------------------------------------------------------------------------
# DEF components and net connections
# -----------------------------------------------------------------------------
# The wiring is skipped, so a routed DEF reads in one pass.
def read_def(path):
    units = None
    declared = {}
    components = {}
    nets = {}
    section = None
    statement = ""
    net = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("COMPONENTS ") or line.startswith("NETS "):
                    section = line.split()[0]
                    declared[section] = int(line.split()[1])
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                continue
            if line.startswith("END "):
                section = None
                continue

            if section == "COMPONENTS":
                statement += line
                if ";" not in line:
                    continue
                tokens = statement.split()
                statement = ""
                if len(tokens) < 3 or tokens[0] != "-":
                    raise ReadError(f"{path}: unread component: {' '.join(tokens)[:80]}")
                place = None
                for status in ("PLACED", "FIXED", "COVER"):
                    if status in tokens:
                        at = tokens.index(status)
                        place = (int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5])
                components[tokens[1]] = (tokens[2], place)
                continue

            if net is None:
                stripped = line.lstrip()
                if not stripped.startswith("- "):
                    continue
                parts = stripped[2:].split(None, 1)
                net = parts[0]
                statement = parts[1] if len(parts) > 1 else ""
                nets[net] = []
            else:
                statement += line
            end = STATEMENT_END.search(statement)
            if end is None:
                continue
            for instance, pin in CONNECTION.findall(statement[:end.start()]):
                if instance == "*":
                    raise ReadError(f"{path}: net {net} has a wildcard connection")
                nets[net].append((instance, pin))
            net = None
            statement = ""

    if units is None:
        raise ReadError(f"{path}: no UNITS DISTANCE MICRONS")
    for section, found in (("COMPONENTS", len(components)), ("NETS", len(nets))):
        if section not in declared:
            raise ReadError(f"{path}: no {section} section")
        if declared[section] != found:
            raise ReadError(f"{path}: {section} declares {declared[section]} and holds {found}")
    return units, components, nets


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
try:
    mix = read_mix(arguments.mix)
    plan = read_plan(arguments.plan) if arguments.plan else None
    used = read_used(arguments.used) if arguments.used else {}
    macros = read_lefs(arguments.lef)
    for kind in mix:
        if kind.master not in macros:
            raise ReadError(f"mix master {kind.master} is in no LEF")
        for pin in kind.inputs + kind.outputs + [pin for pin, _ in kind.tests] + ([kind.clock] if kind.clock else []):
            if pin not in macros[kind.master]["pins"]:
                raise ReadError(f"mix pin {pin} is not a pin of {kind.master}")
    units, components, nets = read_def(arguments.def_file)
    unknown = sorted({master for master, _ in components.values() if master not in macros})
    if unknown:
        raise ReadError(f"DEF masters in no LEF: {' '.join(unknown[:5])}")
    root_instance, _, root_pin = arguments.clock_root.rpartition("/")
    if root_instance not in components:
        raise ReadError(f"no clock root instance {root_instance}")
    unit_clocks = {}
    for item in arguments.unit_clock:
        origin, _, root = item.partition("=")
        if not root or not plan:
            raise ReadError(f"--unit-clock {item} needs ORIGIN=PORT or ORIGIN=INSTANCE/PIN and --plan")
        instance, _, pin = root.rpartition("/")
        if instance and instance not in components:
            raise ReadError(f"no clock root instance {instance}")
        unit_clocks[origin] = (instance, pin) if instance else ("PIN", root)
except (ReadError, OSError, ValueError, IndexError) as error:
    print(f"FAIL  sparecheck  not read: {error}")
    sys.exit(1)

kinds = {kind.name: kind for kind in mix}
connection = {}
for name, pins in nets.items():
    for pin in pins:
        connection[pin] = name


def centre(instance):
    master, place = components[instance]
    if place is None:
        return None
    x, y, orient = place
    width, height = macros[master]["size"]
    if orient in ROTATED:
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------
clusters = collections.defaultdict(dict)
for instance in components:
    if not instance.startswith("spare_c"):
        continue
    match = SPARE_NAME.match(instance)
    if not match or (match.group(2) not in kinds and match.group(2) != "tie"):
        fail("cluster", instance, "name of no spare kind")
        continue
    clusters[f"spare_c{match.group(1)}"][instance] = (match.group(2), int(match.group(3)))

if not clusters:
    print(f"FAIL  sparecheck  no spare cluster in {arguments.def_file}")
    sys.exit(1)

columns = [kind.name for kind in mix] + ["tie"]
widths = [max(len(column), 3) for column in columns]
print(f"{'cluster':<11} {'origin':<7} {'x um':>8} {'y um':>8}  "
      + " ".join(f"{column:>{width}}" for column, width in zip(columns, widths)))
totals = collections.Counter()
for cluster in sorted(clusters):
    members = clusters[cluster]
    counts = collections.Counter(kind for kind, _ in members.values())
    totals.update(counts)
    points = [point for point in map(centre, members) if point]
    x = (min(p[0] for p in points) + max(p[0] for p in points)) / 2 if points else math.nan
    y = (min(p[1] for p in points) + max(p[1] for p in points)) / 2 if points else math.nan
    origin = plan.get(cluster, "none") if plan else "-"
    print(f"{cluster:<11} {origin:<7} {x:8.2f} {y:8.2f}  "
          + " ".join(f"{counts[column]:>{width}}" for column, width in zip(columns, widths)))
print(f"{'total':<11} {len(clusters):<7} {'':>8} {'':>8}  "
      + " ".join(f"{totals[column]:>{width}}" for column, width in zip(columns, widths)))
print()

# Mix, ties and placement of each cluster
for cluster in sorted(clusters):
    members = clusters[cluster]
    wanted = {f"{cluster}_{kind.name}_{n}": kind.master for kind in mix for n in range(kind.count)}
    wanted.update({f"{cluster}_tie_{n}": TIE_MASTER for n in range(arguments.ties)})
    for instance, master in wanted.items():
        if instance not in members:
            fail("cluster", instance, "missing")
        elif components[instance][0] != master:
            fail("cluster", instance, f"is {components[instance][0]}, not {master}")
        elif components[instance][1] is None:
            fail("cluster", instance, "not placed")
    for instance in sorted(set(members) - set(wanted)):
        fail("cluster", instance, "not in the mix")
    for n in range(arguments.ties):
        tie = f"{cluster}_tie_{n}"
        if tie in members and connection.get((tie, "L")) != f"{cluster}_low_{n}":
            fail("cluster", tie, f"drives {connection.get((tie, 'L')) or 'no net'}, not net {cluster}_low_{n}")

if plan:
    for cluster in sorted(set(plan) - set(clusters)):
        fail("cluster", cluster, "in the plan, not in the DEF")
    for cluster in sorted(set(clusters) - set(plan)):
        fail("cluster", cluster, "in the DEF, not in the plan")
else:
    for number in range(max(int(cluster[7:]) for cluster in clusters)):
        if f"spare_c{number:03d}" not in clusters:
            fail("cluster", f"spare_c{number:03d}", "missing from the numbering")

spares = [(instance, kinds[kind]) for members in clusters.values()
          for instance, (kind, _) in members.items() if kind in kinds]
spare_names = {instance for instance, _ in spares}
for instance in sorted(set(used) - spare_names):
    fail("used", instance, "listed in use, but no spare of the DEF")
free_spares = [(instance, kind) for instance, kind in spares if instance not in used]
used_spares = [(instance, kind) for instance, kind in spares if instance in used]
spare_inputs = {(instance, pin) for instance, kind in free_spares for pin in kind.inputs}


# -----------------------------------------------------------------------------
# Tied inputs
# -----------------------------------------------------------------------------
def tie_driver(pin):
    instance, name = pin
    if instance not in components:
        return False
    master = components[instance][0]
    return any(master.startswith(prefix) and name == output for prefix, output in TIE_OUTPUTS.items())


tie_nets = set()
for pin in sorted(spare_inputs):
    if pin not in connection:
        fail("input", "/".join(pin), "open")
    else:
        tie_nets.add(connection[pin])

for net in sorted(tie_nets):
    pins = nets[net]
    drivers = [pin for pin in pins if tie_driver(pin)]
    others = [pin for pin in pins if not tie_driver(pin) and pin not in spare_inputs and pin[0] not in used]
    if len(drivers) != 1:
        fail("input", net, f"{len(drivers)} tie cells drive this net of spare inputs")
    if others:
        fail("input", net, f"also loads {' '.join('/'.join(pin) for pin in others[:4])}"
                           + (f" and {len(others) - 4} more" if len(others) > 4 else ""))


# -----------------------------------------------------------------------------
# Clock pins
# -----------------------------------------------------------------------------
def direction(pin):
    instance, name = pin
    return macros[components[instance][0]]["pins"].get(name) if instance in components else None


def driver(net):
    outputs = [pin for pin in nets[net] if direction(pin) == "OUTPUT"]
    if not outputs:
        outputs = [pin for pin in nets[net] if pin[0] == "PIN"]
    return outputs[0] if len(outputs) == 1 else None


# Back through buffers and inverters to the first other driver. Returns that
# pin, whether the path inverts, and a fault if the trace stops short.
def trace_back(net, cells):
    inverted = False
    seen = set()
    while net not in seen:
        seen.add(net)
        source = driver(net)
        if source is None:
            return None, inverted, f"net {net} has no single driver"
        instance, pin = source
        master = components[instance][0] if instance in components else ""
        if pin != "Y" or not cells.match(master):
            return source, inverted, None
        inverted ^= "INV" in master
        net = connection.get((instance, "A"))
        if net is None:
            return None, inverted, f"{instance} has an open input"
    return None, inverted, f"loop at net {net}"


# The tree builder may copy a clock gate or multiplexer to split its load.
# A copy of the root with every input on the root's own nets is the root.
def is_copy(source, root):
    if source is None or source[1] != root[1] or root[0] == "PIN":
        return False
    if source[0] not in components or root[0] not in components:
        return False
    if components[source[0]][0] != components[root[0]][0]:
        return False
    inputs = root_inputs.setdefault(root, sorted(pin for (name, pin) in connection if name == root[0] and pin != root[1]))

    # Each input is compared at its source, through repeaters that repair
    # may have put on the copy's nets.
    def origin(name, pin):
        net = connection.get((name, pin))
        found, inverted, fault = trace_back(net, REPEATER_CELL) if net else (None, False, "open")
        return None if fault else (found, inverted)

    return bool(inputs) and all(origin(source[0], pin) is not None and origin(source[0], pin) == origin(root[0], pin)
                                for pin in inputs)


root_inputs = {}
clock_pins = 0
for instance, kind in sorted(spares):
    if kind.clock is None:
        continue
    clock_pins += 1
    cluster = instance[:len("spare_cNNN")]
    root = unit_clocks.get(plan.get(cluster) if plan else None, (root_instance, root_pin))
    net = connection.get((instance, kind.clock))
    source, _, fault = trace_back(net, TREE_CELL) if net else (None, False, "open")
    if not fault and source != root and not is_copy(source, root):
        fault = f"clocked from {'/'.join(source)}, not {'/'.join(root)}"
    if fault:
        fail("clock", f"{instance}/{kind.clock}", fault)


# -----------------------------------------------------------------------------
# Test pins
# -----------------------------------------------------------------------------
# The clock-gate test enable is the source that most of the design's own
# clock gates trace their SE pin back to.
test_roots = {"scan_en": ("PIN", "scan_en")}
if any(net == "clock_test" for _, kind in spares for _, net in kind.tests):
    votes = collections.Counter()
    for instance, (master, _) in components.items():
        if master.startswith("ICG") and instance not in spare_names and (instance, "SE") in connection:
            source, inverted, fault = trace_back(connection[instance, "SE"], REPEATER_CELL)
            if source and not fault and not inverted:
                votes[source] += 1
    if votes:
        test_roots["clock_test"] = votes.most_common(1)[0][0]
    else:
        fail("test", "clock_test", "no clock gate of the design has a test enable")

test_pins = 0
for instance, kind in sorted(spares):
    for pin, test in kind.tests:
        test_pins += 1
        item = f"{instance}/{pin}"
        net = connection.get((instance, pin))
        if net is None:
            fail("test", item, "open")
        elif test == "chain":
            source = driver(net)
            if direction((instance, pin)) == "OUTPUT" and len(nets[net]) < 2:
                fail("test", item, f"net {net} has no load")
            elif direction((instance, pin)) != "OUTPUT" and (source is None or tie_driver(source)):
                fail("test", item, f"net {net} is not driven by a chain")
        elif test in test_roots:
            source, inverted, fault = trace_back(net, REPEATER_CELL)
            if not fault and (source != test_roots[test] or inverted):
                fault = f"{'inverted ' if inverted else ''}from {'/'.join(source)}, not {'/'.join(test_roots[test])}"
            if fault:
                fail("test", item, fault)


# -----------------------------------------------------------------------------
# Spares in use
# -----------------------------------------------------------------------------
# A spare in use drives a load, and each input is driven, from logic or left
# on its cluster's tie cell.
if used_spares:
    print(f"spares in use ({len(used_spares)})")
for instance, kind in sorted(used_spares):
    print(f"  {instance:<20} {components[instance][0]:<22} {used[instance]}")
    loaded = False
    for pin in kind.outputs:
        net = connection.get((instance, pin))
        loaded |= bool(net) and len(nets[net]) > 1
    if not loaded and kind.outputs:
        fail("used", instance, "drives no load")
    driven = 0
    for pin in kind.inputs:
        net = connection.get((instance, pin))
        source = driver(net) if net else None
        if source is None:
            fail("used", f"{instance}/{pin}", "open" if net is None else f"net {net} has no single driver")
        elif not tie_driver(source):
            driven += 1
    if kind.inputs and not driven:
        fail("used", instance, "every input is still tied")
if used_spares:
    print()

# -----------------------------------------------------------------------------
# Open outputs
# -----------------------------------------------------------------------------
for instance, kind in sorted(free_spares):
    for pin in kind.outputs:
        net = connection.get((instance, pin))
        if net and len(nets[net]) > 1:
            fail("output", f"{instance}/{pin}", f"drives net {net} with {len(nets[net]) - 1} other pins")


# -----------------------------------------------------------------------------
# Reach
# -----------------------------------------------------------------------------
logic = []
for instance, (master, place) in components.items():
    if (place is None or instance in spare_names or macros[master]["class"] == "BLOCK"
            or NOT_LOGIC.match(master)):
        continue
    x, y = centre(instance)
    logic.append((instance, x, y))
if not logic:
    fail("reach", "cells", "no logic cell in the DEF")


# Cells are sorted into square tiles. A tile keeps only the spares that can
# be the nearest for some point in it, so each cell compares a few.
def worst_reach(targets, cells, tile=10.0):
    tiles = collections.defaultdict(list)
    for cell in cells:
        tiles[math.floor(cell[1] / tile), math.floor(cell[2] / tile)].append(cell)
    worst = (-1.0, None, None)
    beyond = 0
    for (i, j), members in tiles.items():
        x0, y0, x1, y1 = i * tile, j * tile, (i + 1) * tile, (j + 1) * tile
        bound = min(max(abs(x - x0), abs(x - x1)) + max(abs(y - y0), abs(y - y1)) for _, x, y in targets)
        near = [(name, x, y) for name, x, y in targets
                if max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1) <= bound]
        for cell, x, y in members:
            distance, spare = min((abs(x - sx) + abs(y - sy), name) for name, sx, sy in near)
            if distance > arguments.reach:
                beyond += 1
            if distance > worst[0]:
                worst = (distance, (cell, x, y), spare)
    return worst, beyond


if logic:
    print(f"reach of {len(logic)} logic cells (limit {arguments.reach:.1f} um)")
    for kind in mix:
        targets = [(instance,) + centre(instance) for instance, spare_kind in spares
                   if spare_kind is kind and components[instance][1]]
        if not targets:
            fail("reach", kind.name, "no placed spare of this kind")
            continue
        (distance, (cell, x, y), spare), beyond = worst_reach(targets, logic)
        print(f"  {kind.name:<6} worst {distance:6.2f} um at {cell} ({x:.2f}, {y:.2f}) from {spare}")
        if beyond:
            fail("reach", kind.name, f"{beyond} logic cells beyond {arguments.reach:.1f} um, worst {distance:.2f} um")
    print()
    if used_spares:
        print("reach of the spares not in use (not judged)")
        for kind in mix:
            targets = [(instance,) + centre(instance) for instance, spare_kind in free_spares
                       if spare_kind is kind and components[instance][1]]
            (distance, (cell, x, y), spare), beyond = worst_reach(targets, logic)
            print(f"  {kind.name:<6} worst {distance:6.2f} um at {cell} ({x:.2f}, {y:.2f}) from {spare}, "
                  f"{beyond} cells beyond {arguments.reach:.1f} um")
        print()

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------
summary = (f"{len(clusters)} clusters, {len(spares)} spares ({len(used_spares)} in use), {totals['tie']} tie cells, "
           f"{len(spare_inputs)} tied inputs, {clock_pins} clock pins, "
           + (f"{test_pins} test pins, " if test_pins else "") + f"{len(logic)} logic cells")
if faults:
    counts = ", ".join(f"{check} {faults[check]}" for check in ("cluster", "used", "input", "clock", "test", "output", "reach"))
    print(f"FAIL  sparecheck  faults: {counts}, in {summary}")
    sys.exit(1)
print(f"PASS  sparecheck  {summary}, each within {arguments.reach:.1f} um of every kind")
