#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_cases.py    Changed copies of a GDS for the mask comparison
# ----------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

METAL2 = (10, 0)


def first_instance(top, layout, cell_name):
    """Instance of a cell nearest the lower left corner."""
    index = layout.cell_by_name(cell_name)
    found = [instance for instance in top.each_inst() if instance.cell_index == index]
    if not found:
        sys.exit("no instance of %s in %s" % (cell_name, top.name))
    return min(found, key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))


def moved_cell(layout, top, args):
    instance = first_instance(top, layout, args.cell)
    step = round(args.step / layout.dbu)
    before = instance.trans
    instance.transform(db.Trans(step, 0))
    return "%s moved from %s to %s" % (args.cell, before, instance.trans)


def metal2_rectangle(layout, top, args):
    """One Metal2 rectangle on free space near the lower left corner of
    the boundary, so that the mask really changes."""
    layer = layout.find_layer(*METAL2)
    if layer is None:
        sys.exit("no Metal2 layer in %s" % top.name)
    side = round(args.rectangle / layout.dbu)
    bounds = top.bbox()
    for offset in range(0, bounds.width() // 2, side):
        box = db.Box(bounds.left + offset, bounds.bottom + offset, bounds.left + offset + side, bounds.bottom + offset + side)
        if db.Region(top.begin_shapes_rec_touching(layer, box.enlarged(1, 1))).is_empty():
            top.shapes(layer).insert(box)
            return "Metal2 rectangle at %s" % box
    sys.exit("no free place for a Metal2 rectangle in %s" % top.name)


CASES = [("moved_cell", moved_cell), ("metal2_rectangle", metal2_rectangle)]


def main():
    parser = argparse.ArgumentParser(description="Write changed copies of a GDS file.")
    parser.add_argument("gds_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="arawana_pir")
    parser.add_argument("--cell", default="sg13g2_or2_1", help="cell whose lowest instance is moved")
    parser.add_argument("--step", type=float, default=0.48, help="move to the east, um")
    parser.add_argument("--rectangle", type=float, default=1.0, help="side of the Metal2 rectangle, um")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for name, change in CASES:
        layout = db.Layout()
        layout.read(args.gds_file)
        top = layout.cell(args.top)
        if top is None:
            sys.exit("no cell %s in %s" % (args.top, args.gds_file))
        what = change(layout, top, args)
        path = os.path.join(args.out, name + ".gds")
        layout.write(path)
        print("%s: %s" % (path, what))


if __name__ == "__main__":
    main()
