#!/usr/bin/env python3
"""Masks that differ between two revisions' GDS files"""

import argparse
import collections
import re
import sys

import klayout.db as db

# Layer numbers of the kit's layer map, for the report
LAYER_NAMES = {
    (1, 0): "Activ", (5, 0): "GatPoly", (6, 0): "Cont", (7, 0): "nSD", (14, 0): "pSD", (31, 0): "NWell",
    (8, 0): "Metal1", (19, 0): "Via1", (10, 0): "Metal2", (29, 0): "Via2", (30, 0): "Metal3",
    (49, 0): "Via3", (50, 0): "Metal4", (66, 0): "Via4", (67, 0): "Metal5", (125, 0): "TopVia1",
    (126, 0): "TopMetal1", (133, 0): "TopVia2", (134, 0): "TopMetal2",
}


def layer_label(layer, datatype):
    name = LAYER_NAMES.get((layer, 0), f"layer {layer}")
    return name if datatype == 0 else f"{name}/{datatype}"


def top_contents(path):
    """Shapes drawn in the top cell, by layer, and the placed instances"""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    shapes = collections.defaultdict(collections.Counter)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        for shape in top.shapes(index).each():
            shapes[key][str(shape.polygon if shape.is_polygon() or shape.is_box() or shape.is_path() else shape)] += 1
    instances = collections.Counter()
    for instance in top.each_inst():
        instances[(layout.cell(instance.cell_index).name, str(instance.trans))] += 1
    return shapes, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="GDS of the revision the change starts from")
    parser.add_argument("--final", required=True, help="GDS of the changed revision")
    parser.add_argument("--metal-only", action="store_true", help="fail where a placed cell differs")
    arguments = parser.parse_args()

    print(f"GDS layers: reading {arguments.start}", flush=True)
    start_shapes, start_instances = top_contents(arguments.start)
    print(f"GDS layers: reading {arguments.final}", flush=True)
    final_shapes, final_instances = top_contents(arguments.final)
    if not start_instances or not final_instances:
        print("GDS layers: a file has no placed cells")
        return 1

    # Compare the placed cells, which carry every base layer, and the vias, which the DEF reader
    # writes as cells of their own named after their cut layer
    differing = (start_instances - final_instances) + (final_instances - start_instances)
    cuts = collections.Counter()
    cell_changes = 0
    for (name, _trans), count in differing.items():
        via = re.match(r"(?i)^(?:via_)?(via\d|topvia\d)", name)
        if via:
            cut = via.group(1).capitalize().replace("Topvia", "TopVia")
            cuts[{"Via5": "TopVia1", "Via6": "TopVia2"}.get(cut, cut)] += count
        else:
            cell_changes += count
    placed = sum(count for (name, _trans), count in start_instances.items() if not re.match(r"(?i)^(via_)?(top)?via", name))
    print(f"GDS layers: {placed} placed cells, {cell_changes} differ in cell or placement")
    for cut in sorted(cuts):
        print(f"  {cut:14s} changes  {cuts[cut]:6d} vias removed or added")

    # Compare the shapes drawn at the top, layer by layer
    changed = []
    for key in sorted(set(start_shapes) | set(final_shapes)):
        removed = sum((start_shapes[key] - final_shapes[key]).values())
        added = sum((final_shapes[key] - start_shapes[key]).values())
        status = "changes" if removed or added else "same"
        print(f"  {layer_label(*key):14s} {status:8s} {removed:6d} shapes removed, {added:6d} added")
        if removed or added:
            changed.append(layer_label(*key))
    changed += sorted(cuts)
    if cell_changes:
        changed.append("base layers (placed cells)")
    print(f"GDS layers: masks that change: {', '.join(changed) if changed else 'none'}")
    if arguments.metal_only and cell_changes:
        print(f"GDS layers: FAIL, {cell_changes} placed cells differ in a metal-only change")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
