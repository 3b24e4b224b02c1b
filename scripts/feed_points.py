#!/usr/bin/env python3
# =============================================================================
# feed_points.py   Supply feed points of a chip grid on the M7 pins
# =============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--layer", default="M7")
parser.add_argument("--every", type=int, default=2, help="feed every n-th strap of a net, counted from the west")
parser.add_argument("--pitch-y", type=float, default=21.6, help="row pitch of each net's chip straps, um")
parser.add_argument("--shift-y", type=float, default=0.0, help="move every row north by this much, um")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("def_file")
arguments = parser.parse_args()


def fail(message):
    print(f"feed_points: {message}", file=sys.stderr)
    sys.exit(1)


# Supply pins of the DEF
try:
    with open(arguments.def_file) as handle:
        text = handle.read()
except OSError as error:
    fail(f"DEF not read: {error}")

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
if not units or not section:
    fail("DEF has no UNITS or no PINS section")
scale = int(units.group(1))

straps = {net: [] for net in arguments.nets}
for pin in section.group(1).split(";"):
    fields = pin.split()
    if len(fields) < 4 or fields[0] != "-" or "NET" not in fields:
        continue
    net = fields[fields.index("NET") + 1]
    if net not in straps:
        continue

    # A pin holds one or more ports, each with its own boxes and placement.
    boxes = []
    for port in re.split(r"\+ PORT", pin):
        local = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", port)
        if not local:
            continue
        if not placed or placed.group(3) != "N":
            fail(f"{net}: pin shapes without a placement at orientation N")
        origin_x, origin_y = int(placed.group(1)), int(placed.group(2))
        for layer, x1, y1, x2, y2 in local:
            if layer == arguments.layer:
                boxes.append((origin_x + int(x1), origin_y + int(y1), origin_x + int(x2), origin_y + int(y2)))
    straps[net].extend(boxes)

for net, boxes in straps.items():
    if not boxes:
        fail(f"{net} has no {arguments.layer} pin shapes")
    for x1, y1, x2, y2 in boxes:
        if x2 - x1 >= y2 - y1:
            fail(f"{net}: {arguments.layer} pin shape at x {x1 / scale} is not a vertical strap")
if arguments.every < 1 or arguments.pitch_y <= 0:
    fail("--every must be 1 or more and --pitch-y positive")

# Feed points
# The rows of the two nets interleave at half the pitch, as the VDD and VSS
# straps of the chip grid alternate. VDD rows start a quarter pitch north of
# the straps' middle and VSS rows a quarter pitch south, so each net sees the
# other's pattern mirrored.
pitch = round(arguments.pitch_y * scale)
print(f"# {arguments.layer} straps: every {arguments.every}, rows every {arguments.pitch_y:g} um for each net, "
      f"moved {arguments.shift_y:g} um north")
print("[power]")
for number, net in enumerate(arguments.nets):
    boxes = sorted(straps[net])
    phase = ((len(boxes) - 1) % arguments.every) // 2
    chosen = boxes[phase::arguments.every]

    bottom = max(box[1] for box in chosen)
    top = min(box[3] for box in chosen)
    middle = (bottom + top) // 2
    first = middle + pitch // 4 - number * (pitch // 2) + round(arguments.shift_y * scale)
    first -= ((first - bottom) // pitch) * pitch
    rows = list(range(first, top + 1, pitch))
    if not rows:
        fail(f"{net}: no row of pitch {arguments.pitch_y} um falls on the straps")

    points = [(((x1 + x2) // 2), y) for x1, _, x2, _ in chosen for y in rows]
    print(f"# {net}: {len(chosen)} straps x {len(rows)} rows = {len(points)} points")
    print(f"sources.{net} = [")
    for x, y in points:
        print(f'    ["{arguments.layer}", {x / scale:.3f}, {y / scale:.3f}],')
    print("]")
