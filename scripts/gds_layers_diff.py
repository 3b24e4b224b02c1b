#!/usr/bin/env python3
# =============================================================================
# gds_layers_diff.py   Layers on which two layouts of one block differ
# =============================================================================

import argparse
import collections
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--top", required=True)
arguments = parser.parse_args()


def read(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"FAIL  gds_layers_diff  no cell {arguments.top} in {path}")
    return layout, top


before, before_top = read(arguments.before)
after, after_top = read(arguments.after)

# Child cells and placements: a metal-only change keeps both.
faults = 0
cells_before = {before.cell(index).name for index in before_top.called_cells()}
cells_after = {after.cell(index).name for index in after_top.called_cells()}
for name in sorted(cells_before ^ cells_after)[:10]:
    print(f"FAIL  cell {name} is in one layout only")
    faults += 1
for name in sorted(cells_before & cells_after):
    cell_before, cell_after = before.cell(name), after.cell(name)
    for layer in set(before.layer_infos()) | set(after.layer_infos()):
        index_before = before.find_layer(layer)
        index_after = after.find_layer(layer)
        shapes_before = db.Region(cell_before.shapes(index_before)) if index_before is not None else db.Region()
        shapes_after = db.Region(cell_after.shapes(index_after)) if index_after is not None else db.Region()
        if not (shapes_before ^ shapes_after).is_empty():
            print(f"FAIL  cell {name} differs on {layer}")
            faults += 1


# The router's vias are cells placed in the top cell. Their placements may
# change; those of every other cell may not.
def placements(layout, top, vias):
    return sorted((layout.cell(instance.cell_index).name, str(instance.trans))
                  for instance in top.each_inst()
                  if layout.cell(instance.cell_index).name.startswith("VIA_") == vias)


if placements(before, before_top, False) != placements(after, after_top, False):
    print(f"FAIL  the placements of cells in {arguments.top} differ")
    faults += 1
via_before = collections.Counter(placements(before, before_top, True))
via_after = collections.Counter(placements(after, after_top, True))
via_layers = set()
for name in sorted({name for name, _ in (via_before - via_after) + (via_after - via_before)}):
    moved = sum(count for (cell, _), count in ((via_before - via_after) + (via_after - via_before)).items() if cell == name)
    layers = [str(info) for info in after.layer_infos()
              if after.find_layer(info) is not None and not after.cell(name).bbox_per_layer(after.find_layer(info)).empty()]
    via_layers.update(layers)
    print(f"via cell {name:<12} {moved:>5} placements removed or added, layers {' '.join(layers)}")

# Shapes drawn in the top cell, layer by layer
print(f"{'layer':<12} {'shapes before':>14} {'shapes after':>13} {'changed um2':>12}")
changed = []
for layer in sorted(set(before.layer_infos()) | set(after.layer_infos()), key=lambda info: (info.layer, info.datatype)):
    index_before = before.find_layer(layer)
    index_after = after.find_layer(layer)
    region_before = db.Region(before_top.shapes(index_before)) if index_before is not None else db.Region()
    region_after = db.Region(after_top.shapes(index_after)) if index_after is not None else db.Region()
    difference = region_before ^ region_after
    area = difference.area() * before.dbu * before.dbu
    count_before = before_top.shapes(index_before).size() if index_before is not None else 0
    count_after = after_top.shapes(index_after).size() if index_after is not None else 0
    mark = ""
    if not difference.is_empty():
        changed.append(str(layer))
        mark = "  changed"
    print(f"{str(layer):<12} {count_before:>14} {count_after:>13} {area:>12.3f}{mark}")

# A mask changes where the flattened layer does: a via's pad may lie inside
# metal that was there.
masks = []
print()
print(f"{'layer':<12} {'mask area changed um2':>22}")
for text in sorted(set(changed) | via_layers, key=lambda text: tuple(int(part) for part in text.split("/"))):
    layer, datatype = (int(part) for part in text.split("/"))
    index_before = before.find_layer(layer, datatype)
    index_after = after.find_layer(layer, datatype)
    flat_before = db.Region(before_top.begin_shapes_rec(index_before)) if index_before is not None else db.Region()
    flat_after = db.Region(after_top.begin_shapes_rec(index_after)) if index_after is not None else db.Region()
    area = (flat_before ^ flat_after).area() * before.dbu * before.dbu
    print(f"{text:<12} {area:>22.4f}")
    if area > 0:
        masks.append(text)
print(f"masks changed: {' '.join(masks) if masks else 'none'}")
if faults:
    print(f"FAIL  gds_layers_diff  {faults} faults outside the top cell's own shapes")
    sys.exit(1)
print("PASS  gds_layers_diff  child cells and placements equal")
