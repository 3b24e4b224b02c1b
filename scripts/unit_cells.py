#!/usr/bin/env python3
"""Cells of each unit, from a synthesis that keeps the units apart.

Reads the cell report (cells of each module, by module) and the netlist of
that synthesis, counts the instances of each unit's module, and prints the
units with their cells each, SRAM macros and totals; --rst prints the table
of the specification's section 1. Fails on a module that the report or the
netlist lacks.

    unit_cells.py CELLS_REPORT NETLIST [--flat FLAT_NETLIST] [--rst]
"""

import argparse
import re
import sys

UNITS = [
    ("clocks and resets", "tpg_clkrst"),
    ("ring node", "tpg_ring"),
    ("capture path", "tpg_capture"),
    ("front end, between units", "tpg_frontend"),
    ("script engine", "tpg_script"),
    ("stream engine", "tpg_stream"),
    ("arbiter", "tpg_arb"),
    ("crossbar", "tpg_xbar"),
    ("tag manager", "tpg_tags"),
    ("back end, between units", "tpg_backend"),
    ("ECRC", "tpg_ecrc"),
    ("LCRC", "tpg_lcrc"),
    ("credit gate", "tpg_credit"),
    ("replay buffer", "tpg_replay"),
    ("transmit port", "tpg_txport"),
    ("top, between units", "tpg_top"),
]


def fail(message):
    print(f"unit_cells: FAIL, {message}")
    sys.exit(1)


def read_report(path):
    modules, current = {}, None
    for line in open(path):
        m = re.match(r"=== (.+) ===", line)
        if m:
            current = m.group(1) if " " not in m.group(1) else None
            continue
        if current is None:
            continue
        words = line.split()
        if len(words) == 3 and words[2] == "cells" and current not in modules:
            modules[current] = [int(words[0]), 0]
        elif len(words) == 3 and words[2].startswith("fakeram") and current in modules:
            modules[current][1] += int(words[0])
    return modules


def count_cells(path):
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+|fakeram\w*)\s+\S+\s*\(", re.M)
    return len(pattern.findall(open(path).read()))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("netlist")
    parser.add_argument("--flat", help="the flat netlist of the flow, for its total")
    parser.add_argument("--rst", action="store_true")
    args = parser.parse_args()

    modules = read_report(args.report)
    text = open(args.netlist).read()
    rows = []
    for unit, module in UNITS:
        if module not in modules:
            fail(f"no module {module} in {args.report}")
        places = 1 if module == "tpg_top" else len(re.findall(rf"^\s*{module}\s+\S+\s*\(", text, re.M))
        if places == 0:
            fail(f"no instance of {module} in {args.netlist}")
        cells, macros = modules[module]
        rows.append((unit, module, places, cells - macros, macros))
    logic = sum(p * c for _, _, p, c, _ in rows)
    macros = sum(p * m for _, _, p, _, m in rows)
    flat = count_cells(args.flat) if args.flat else None

    if args.rst:
        print("========================= ============ ====== ========== ======= =========")
        print("Unit                      Module       Places Cells each SRAMs   Cells all")
        print("========================= ============ ====== ========== ======= =========")
        for unit, module, places, cells, mac in rows:
            print(f"{unit:<25} {module:<12} {places:>6} {cells:>10,} {mac or '':>7} {places * cells:>9,}")
        print(f"{'all units':<25} {'':<12} {'':>6} {'':>10} {macros:>7} {logic:>9,}")
        if flat is not None:
            print(f"{'flat netlist':<25} {'tpg_top':<12} {'':>6} {'':>10} {'':>7} {flat - macros:>9,}")
        print("========================= ============ ====== ========== ======= =========")
    else:
        for unit, module, places, cells, mac in rows:
            print(f"{unit:<25} {module:<12} {places:>3} {cells:>7} {mac:>3} {places * cells:>7}")
        print(f"all units: {logic} cells and {macros} SRAMs")
        if flat is not None:
            print(f"flat netlist: {flat - macros} cells and {macros} SRAMs")


if __name__ == "__main__":
    main()
