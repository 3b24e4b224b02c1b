#!/usr/bin/env python3
# ============================================================================
# path_classes.py   Worst slack by path class from a sign-off run
# ============================================================================
"""Reads the per-endpoint slack table of each mode and corner of a sign-off
run and prints the worst setup and hold slack of each path class."""

import argparse
import pathlib
import re
import sys

MACRO_PIN = re.compile(r"\.u_ram/")
GATE_PIN = re.compile(r"u_icg/(ENA|SE)$")


def point_class(name, is_start):
    if "/" not in name:
        return "in" if is_start else "out"
    if MACRO_PIN.search(name):
        return "sram"
    if not is_start and GATE_PIN.search(name):
        return "gate"
    return "reg"


def read_table(path):
    worst = {}
    lines = 0
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            raise ValueError(f"{path}: unreadable slack line: {line}")
        lines += 1
        check = "setup" if fields[1] == "max" else "hold"
        if fields[2] in ("recovery", "removal"):
            check = fields[2]
        slack = float(fields[4])
        end, start = fields[5], fields[6]
        path_class = f"{point_class(start, True)}-{point_class(end, False)}"
        key = (check, path_class)
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, start, end)
    if not lines:
        raise ValueError(f"{path}: no slack lines")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder (holds timing/MODE/CORNER)")
    parser.add_argument("--corners", default="SS,FF")
    args = parser.parse_args()

    timing = pathlib.Path(args.run) / "timing"
    tables = sorted(timing.glob("*/*/sta.tsv"))
    if not tables:
        print(f"path_classes: FAIL, no timing tables under {timing}")
        return 1
    wanted = args.corners.split(",")
    print(f"{'mode':6} {'corner':6} {'check':9} {'class':10} {'slack ps':>9}  path")
    for table in tables:
        mode, corner = table.parent.parent.name, table.parent.name
        if corner not in wanted:
            continue
        try:
            worst = read_table(table)
        except ValueError as error:
            print(f"path_classes: FAIL, {error}")
            return 1
        for (check, path_class), (slack, start, end) in sorted(worst.items()):
            print(f"{mode:6} {corner:6} {check:9} {path_class:10} {slack * 1000:9.1f}  {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
