#!/usr/bin/env python3
"""Compare two GDS files of one block mask by mask, for a metal-only change.

The cells placed in the top cell must be the same, with the same transformations, apart from
vias, and each placed cell's own layout, with everything below it, must be the same on every
layer; then each layer's shapes in the top cell, with the vias' shapes flattened into it, are
compared by XOR. Prints each layer that differs with its area of difference and fails if a
layer other than those allowed differs, if a placed cell differs or if a cell's layout differs.
"""

import argparse
import sys

import klayout.db as db

LAYER_NAMES = {
    (1, 0): "Activ", (5, 0): "GatPoly", (6, 0): "Cont", (8, 0): "Metal1", (19, 0): "Via1", (10, 0): "Metal2",
    (29, 0): "Via2", (30, 0): "Metal3", (49, 0): "Via3", (50, 0): "Metal4", (66, 0): "Via4", (67, 0): "Metal5",
    (125, 0): "TopVia1", (126, 0): "TopMetal1", (133, 0): "TopVia2", (134, 0): "TopMetal2",
}


def is_via(cell):
    return cell.name.lower().startswith("via") or "_via" in cell.name.lower()


def placements(layout, top):
    """Placed cells of the top, but vias, each as name and transformation."""
    found = set()
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if is_via(cell):
            continue
        if instance.is_regular_array():
            sys.exit(f"mask_compare: array of {cell.name} in the top")
        found.add((cell.name, str(instance.trans)))
    return found


def routing(layout, top, layer_index):
    """The top's own shapes on a layer with the vias' shapes, flat."""
    region = db.Region(top.shapes(layer_index))
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if not is_via(cell):
            continue
        shapes = db.Region(cell.begin_shapes_rec(layer_index))
        if not shapes.is_empty():
            region += shapes.transformed(instance.trans)
    return region.merged()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", help="GDS of the released layout")
    parser.add_argument("final", help="GDS of the changed layout")
    parser.add_argument("--top", default="weser_rx")
    parser.add_argument("--allow", nargs="*", default=[], help="layers that may change")
    args = parser.parse_args()

    layouts = []
    for path in (args.start, args.final):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    tops = [layout.cell(args.top) for layout in layouts]
    if None in tops:
        sys.exit(f"mask_compare: no top cell {args.top}")

    faults = []
    before, after = (placements(layout, top) for layout, top in zip(layouts, tops))
    print(f"placed cells: {len(before)} before, {len(after)} after, {len(before ^ after)} differ")
    if before != after:
        faults.append("placed cells differ, so the base layers change")
        for name, trans in sorted(before ^ after)[:10]:
            print(f"  {name} at {trans}")

    # each placed cell's own layout with the cells below it, compared by KLayout's layout diff
    names = sorted({name for name, _ in before & after})
    changed_cells = [name for name in names
                     if not db.LayoutDiff().compare(layouts[0].cell(name), layouts[1].cell(name))]
    print(f"cell layouts: {len(names)} compared, {len(changed_cells)} differ")
    for name in changed_cells[:10]:
        print(f"  {name}")
    if changed_cells:
        faults.append("cell layouts differ, so the base layers change")

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    changed = []
    for key in sorted(keys):
        regions = []
        for layout, top in zip(layouts, tops):
            index = layout.find_layer(*key)
            regions.append(routing(layout, top, index) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        name = LAYER_NAMES.get(key, f"{key[0]}/{key[1]}")
        if difference.is_empty():
            continue
        area = difference.area() * layouts[0].dbu ** 2
        changed.append(name)
        print(f"{name:10s} changed, {area:10.2f} um2 of difference")
        if name not in args.allow:
            faults.append(f"{name} changed")
    print("layers changed: " + (", ".join(changed) if changed else "none"))
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        return 1
    print("MASKS PASS: only " + (", ".join(args.allow) or "no layers") + " may change, and the placed cells are equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
