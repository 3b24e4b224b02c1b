#!/usr/bin/env python3
# =============================================================================
# timing_violations.py   Count of the simulator's timing violations
# =============================================================================
# Reads the table of -tchk_report: a header, then one row per violation with
# the time in ps first.

import argparse
import fnmatch
import sys

HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]

parser = argparse.ArgumentParser()
parser.add_argument("--after-ps", type=int, default=0)
parser.add_argument("--except-instance", action="append", default=[])
parser.add_argument("report")
arguments = parser.parse_args()

try:
    lines = open(arguments.report).read().splitlines()
except OSError as error:
    print(f"timing_violations: {error}")
    sys.exit(1)
if not lines or lines[0].split("\t") != HEADER:
    print(f"timing_violations: {arguments.report} does not start with the expected header")
    sys.exit(1)

count = 0
for number, line in enumerate(lines[1:], start=2):
    fields = line.split("\t")
    if len(fields) != len(HEADER) or not fields[0].isdigit():
        print(f"timing_violations: line {number} unread: {line[:80]}")
        sys.exit(1)
    if int(fields[0]) < arguments.after_ps:
        continue
    if any(fnmatch.fnmatchcase(fields[1], pattern) for pattern in arguments.except_instance):
        continue
    count += 1
print(count)
