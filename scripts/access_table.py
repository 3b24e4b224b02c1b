#!/usr/bin/env python3
"""Table of SRAM accesses from the ACCESS lines of a bench run.

Each macro has two counters (tests/power/access_count.sv): u_core_count in
its wrapper, on core_clk, and u_macro_count in the macro model, on the
macro's clock pin. The table gives, per macro, the core_clk edges, the edges
at the clock pin, and the accesses (ce_in high) split into writes and reads.
A run without a BENCH PASS line, or a macro without both counters, fails.
"""
import re
import sys

LINE = re.compile(r"^ACCESS (\S+)\.(u_core_count|u_ram\.u_macro_count) (\d+) (\d+) (\d+) (\d+)\s*$")

path = sys.argv[1]
counts = {}
passed = False
with open(path) as handle:
    for line in handle:
        if line.startswith("BENCH PASS"):
            passed = True
        if not line.startswith("ACCESS"):
            continue
        match = LINE.match(line)
        if not match:
            sys.exit(f"FAIL  access_table  unparsed line: {line.strip()}")
        name, kind = match.group(1), match.group(2)
        counts.setdefault(name, {})["core" if kind == "u_core_count" else "macro"] = [int(v) for v in match.groups()[2:]]
if not passed:
    sys.exit(f"FAIL  access_table  {path} has no BENCH PASS line")
if not counts:
    sys.exit(f"FAIL  access_table  {path} has no ACCESS line")
for name, both in counts.items():
    if set(both) != {"core", "macro"}:
        sys.exit(f"FAIL  access_table  {name} lacks a counter")

print(f"# SRAM accesses of {path} (scripts/access_table.py)")
print(f"{'macro':44} {'core_edges':>11} {'pin_edges':>11} {'accesses':>10} {'writes':>10} {'reads':>10} {'access%':>8} {'pin%':>7}")
total = [0, 0, 0]
for name in sorted(counts):
    core, macro = counts[name]["core"], counts[name]["macro"]
    short = name.split("dut.", 1)[-1]
    print(f"{short:44} {core[0]:11d} {macro[0]:11d} {core[1]:10d} {core[2]:10d} {core[3]:10d} "
          f"{100.0 * core[1] / core[0]:8.2f} {100.0 * macro[0] / core[0]:7.2f}")
    total[0] += core[0]; total[1] += macro[0]; total[2] += core[1]
print(f"{'all ' + str(len(counts)) + ' macros':44} {total[0]:11d} {total[1]:11d} {total[2]:10d} {'':>10} {'':>10} "
      f"{100.0 * total[2] / total[0]:8.2f} {100.0 * total[1] / total[0]:7.2f}")
