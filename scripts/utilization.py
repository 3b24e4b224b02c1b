#!/usr/bin/env python3
"""Areas and utilization of a placed or routed DEF.

Sums the LEF size of every component by class (macros, logic, spares, tie
cells, taps, fill and decap) and gives each against the core, which is the
die less the row inset of the first and last rows. Utilization counts
cells, taps and macros, not fill or decap. Fails on a component whose
master no LEF gives.

    utilization.py DEF LEF...
"""

import re
import sys


def fail(message):
    print(f"utilization: FAIL, {message}")
    sys.exit(1)


def main():
    if len(sys.argv) < 3:
        fail("usage: utilization.py DEF LEF...")
    sizes = {}
    for path in sys.argv[2:]:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = float(words[1]) * float(words[3])

    unit, rows, area = 1000.0, [], {}
    counts = {}
    in_components = False
    for line in open(sys.argv[1]):
        if line.startswith("UNITS DISTANCE MICRONS"):
            unit = float(line.split()[3])
        elif line.startswith("ROW "):
            words = line.split()
            rows.append((float(words[3]) / unit, float(words[4]) / unit))
        elif line.startswith("COMPONENTS "):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            m = re.match(r"\s*- (\S+) (\S+)", line)
            if not m:
                continue
            name, master = m.groups()
            if master not in sizes:
                fail(f"no LEF size for {master}")
            if master.startswith("fakeram"):
                kind = "macros"
            elif master.startswith(("FILLER", "DECAP")):
                kind = "fill and decap"
            elif master.startswith("TAPCELL"):
                kind = "taps"
            elif name.startswith("spare_c"):
                kind = "spares and their ties"
            else:
                kind = "logic"
            area[kind] = area.get(kind, 0.0) + sizes[master]
            counts[kind] = counts.get(kind, 0) + 1
    if not rows or not area:
        fail("no rows or no components in the DEF")

    die = None
    for line in open(sys.argv[1]):
        if line.startswith("DIEAREA"):
            v = [float(x) / unit for x in re.findall(r"-?\d+", line)]
            die = (v[2] - v[0]) * (v[3] - v[1])
            break
    xs = [x for x, _ in rows]
    ys = [y for _, y in rows]
    inset_x, inset_y = min(xs), min(ys)
    width = (v[2] - v[0]) - 2 * inset_x
    height = (v[3] - v[1]) - 2 * inset_y
    core = width * height

    for kind in ("macros", "logic", "spares and their ties", "taps", "fill and decap"):
        if kind in area:
            print(f"{kind:<22} {counts[kind]:>7} cells {area[kind]:>10.1f} um2 {100 * area[kind] / core:>6.2f}% of the core")
    used = sum(a for k, a in area.items() if k != "fill and decap")
    print(f"die {die:.1f} um2, core {width:.3f} x {height:.3f} um = {core:.1f} um2")
    print(f"utilization {100 * used / core:.2f}% (cells, taps and macros over the core); "
          f"standard cells {100 * (used - area.get('macros', 0)) / (core - area.get('macros', 0)):.2f}% of the core outside the macros")


if __name__ == "__main__":
    main()
