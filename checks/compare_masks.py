#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_masks.py    Masks that differ between two GDS files
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

EXAMPLES = 3

# A layer whose changed area exceeds this share of the outline is
# compared whole rather than in a window.
NARROW_SHARE = 0.1


class InputError(Exception):
    pass


# ======================================================================
# Kit layers
# ======================================================================

def kit_names(path):
    """Layer and datatype to the kit's name, such as Metal2.drawing."""
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise InputError("cannot read %s: %s" % (path, error))
    names = {}
    for entry in tree.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        match = re.match(r"^(\d+)/(\d+)$", (entry.findtext("source") or "").strip())
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name
    if not names:
        raise InputError("%s names no layer" % path)
    return names


def metal_layers(path):
    """Routing layers of the technology LEF and the cut layers between
    them. A cut below the first routing layer (the contact) belongs to
    the base layers."""
    try:
        source = open(path)
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error))
    kinds = []
    layer = None
    with source:
        for line in source:
            words = line.replace(";", " ; ").split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "TYPE" and layer:
                kinds.append((layer, words[1]))
                layer = None
            elif words[:1] == ["END"] and len(words) >= 2 and words[1] == layer:
                layer = None
    routing = [index for index, (_, kind) in enumerate(kinds) if kind == "ROUTING"]
    if not routing:
        raise InputError("%s has no routing layer" % path)
    return [name for name, kind in kinds[routing[0]:] if kind in ("ROUTING", "CUT")]


# ======================================================================
# Layouts
# ======================================================================

class Side:
    """One GDS file: its cells under the top cell, layers and instances."""

    def __init__(self, path, top_name):
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise InputError("cannot read %s: %s" % (path, error))
        if top_name:
            self.top = self.layout.cell(top_name)
            if self.top is None:
                raise InputError("%s has no cell %s" % (path, top_name))
        else:
            tops = list(self.layout.each_top_cell())
            if len(tops) != 1:
                raise InputError("%s has %d top cells, name one with --top" % (path, len(tops)))
            self.top = self.layout.cell(tops[0])
        indexes = [self.top.cell_index()] + list(self.top.called_cells())
        self.cells = {self.layout.cell(index).name: self.layout.cell(index) for index in indexes}
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index

    def holders(self, key):
        """Cells whose tree has shapes on a layer."""
        index = self.layers.get(key)
        if index is None:
            return set()
        return {name for name, cell in self.cells.items() if not cell.bbox_per_layer(index).empty()}

    def instances(self, name):
        """Instances of a cell as a count of (child, transformation, array)."""
        cell = self.cells.get(name)
        found = Counter()
        if cell is None:
            return found
        layout = self.layout
        for instance in cell.each_inst():
            trans = instance.cplx_trans
            array = ()
            if instance.is_regular_array():
                array = (instance.a.x, instance.a.y, instance.b.x, instance.b.y, instance.na, instance.nb)
            found[(layout.cell(instance.cell_index).name, trans.is_mirror(), trans.angle, trans.mag,
                   trans.disp.x, trans.disp.y, array)] += 1
        return found

    def region(self, key, store):
        index = self.layers.get(key)
        if index is None:
            return db.Region()
        return db.Region(self.layout.begin_shapes(self.top, index), store)

    def own_region(self, name, key):
        index = self.layers.get(key)
        if index is None or name not in self.cells:
            return db.Region()
        return db.Region(self.cells[name].shapes(index))


def where(entry, dbu):
    _, mirror, angle, magnification, x, y, array = entry
    text = "(%.3f, %.3f) %s%g" % (x * dbu, y * dbu, "M" if mirror else "R", angle)
    if magnification != 1.0:
        text += " *%g" % magnification
    if array:
        text += " array %dx%d" % (array[4], array[5])
    return text


# ======================================================================
# One layer
# ======================================================================

def holding_entries(entries, holding):
    return [entry for entry in entries if entry[0] in holding]


def compare_layer(reference, changed, key, holders, differing, store):
    """Whether the flattened geometry of a layer differs, with the size
    of the difference and the method that decided it."""
    before, after = holders
    holding = before | after
    dbu = reference.layout.dbu
    own = {}
    proved = {}

    def own_difference(name):
        if name not in own:
            own[name] = reference.own_region(name, key) ^ changed.own_region(name, key)
        return own[name]

    # A cell's flattened geometry is equal when it holds the layer on
    # neither side, or on both with equal own shapes and equal instances
    # of holding cells, whose geometry is equal in turn.
    def equal(name):
        if name not in proved:
            if name not in holding:
                proved[name] = True
            elif name not in before or name not in after:
                proved[name] = False
            else:
                gone, new = differing.get(name, (Counter(), Counter()))
                proved[name] = (not holding_entries(gone, holding) and not holding_entries(new, holding)
                                and own_difference(name).is_empty()
                                and all(equal(child) for child in children(name)))
        return proved[name]

    def children(name):
        found = set()
        for side in (reference, changed):
            cell = side.cells.get(name)
            if cell is not None:
                found |= {side.layout.cell(index).name for index in cell.each_child_cell()}
        return found & holding

    top = reference.top.name
    if equal(top):
        return False, "", "cells"

    # Only the top cell differs: the geometry can differ only on its own
    # shapes that differ and under the instances that differ, so the XOR
    # is taken inside that area. Cells that exist on both sides must be
    # equal for this, since equal instances of them are left out.
    gone, new = differing.get(top, (Counter(), Counter()))
    common = [child for child in children(top) if child in reference.cells and child in changed.cells]
    narrow = top in before and top in after and all(equal(child) for child in common)
    area = own_difference(top).dup() if narrow else None
    for side, entries in ((reference, gone), (changed, new)):
        if not narrow:
            break
        for entry in holding_entries(entries, holding):
            name, mirror, angle, magnification, x, y, array = entry
            index = side.layers.get(key)
            if array or index is None:
                narrow = False
                break
            trans = db.ICplxTrans(magnification, angle, mirror, x, y)
            box = side.cells[name].bbox_per_layer(index).transformed(trans)
            if not box.empty():
                area.insert(box.enlarged(1, 1))
    if narrow:
        area.merge()
        bounds = reference.top.bbox() + changed.top.bbox()
        narrow = area.area() <= NARROW_SHARE * bounds.area()
    if narrow:
        parts = []
        for side in (reference, changed):
            index = side.layers.get(key)
            if index is None:
                parts.append(db.Region())
            else:
                parts.append(db.Region(db.RecursiveShapeIterator(side.layout, side.top, index, area, False)) & area)
        difference = parts[0] ^ parts[1]
        method = "window"
    else:
        difference = reference.region(key, store) ^ changed.region(key, store)
        method = "XOR"
    if difference.is_empty():
        return False, "", method
    return True, "%d polygons, %.3f um2" % (difference.count(), difference.area() * dbu * dbu), method


# ======================================================================
# Comparison
# ======================================================================

def run(args):
    started = time.time()
    names = kit_names(args.layer_properties)
    metals = metal_layers(args.tech_lef)
    reference = Side(args.reference, args.top)
    changed = Side(args.changed, args.top)
    if reference.layout.dbu != changed.layout.dbu:
        raise InputError("database units differ: %g and %g um" % (reference.layout.dbu, changed.layout.dbu))
    if reference.top.name != changed.top.name:
        raise InputError("top cells differ: %s and %s" % (reference.top.name, changed.top.name))
    dbu = reference.layout.dbu
    print("INFO  files                %s (reference), %s, top cell %s, read in %.1f s"
          % (args.reference, args.changed, reference.top.name, time.time() - started))
    print("INFO  metal layers         %s" % " ".join(metals))

    def name_of(key):
        return names.get(key, "%d/%d (no kit name)" % key)

    def is_metal(key):
        return key in names and names[key].split(".")[0] in metals

    keys = sorted(set(reference.layers) | set(changed.layers))

    # Placed cells hold a base layer, and via cells do not.
    holders = {key: (reference.holders(key), changed.holders(key)) for key in keys}
    placed = set()
    for key in keys:
        if not is_metal(key):
            placed |= holders[key][0] | holders[key][1]

    # Instances that differ, by parent cell
    differing = {}
    placements = {"reference": 0, "changed": 0}
    for parent in sorted(set(reference.cells) | set(changed.cells)):
        before = reference.instances(parent)
        after = changed.instances(parent)
        placements["reference"] += sum(count for entry, count in before.items() if entry[0] in placed)
        placements["changed"] += sum(count for entry, count in after.items() if entry[0] in placed)
        if before != after:
            differing[parent] = (before - after, after - before)

    # ==================================================================
    # Placement
    # ==================================================================

    moved, added, removed = [], [], []
    for parent, (gone, new) in sorted(differing.items()):
        gone_by_cell, new_by_cell = defaultdict(list), defaultdict(list)
        for entry, count in sorted(gone.items()):
            if entry[0] in placed:
                gone_by_cell[entry[0]] += [entry] * count
        for entry, count in sorted(new.items()):
            if entry[0] in placed:
                new_by_cell[entry[0]] += [entry] * count
        for cell in sorted(set(gone_by_cell) | set(new_by_cell)):
            before, after = gone_by_cell[cell], new_by_cell[cell]
            pairs = min(len(before), len(after))
            moved += ["%s in %s from %s to %s" % (cell, parent, where(before[index], dbu), where(after[index], dbu))
                      for index in range(pairs)]
            removed += ["%s at %s in %s" % (cell, where(entry, dbu), parent) for entry in before[pairs:]]
            added += ["%s at %s in %s" % (cell, where(entry, dbu), parent) for entry in after[pairs:]]
    faults = ["moved %s" % text for text in moved] + ["removed %s" % text for text in removed]
    faults += ["added %s" % text for text in added]
    placement_ok = not faults and placements["reference"] > 0

    # ==================================================================
    # Layers
    # ==================================================================

    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    for key in keys:
        layer_start = time.time()
        differs, detail, method = compare_layer(reference, changed, key, holders[key], differing, store)
        rows.append((key, differs, detail, method, time.time() - layer_start))

    for key, differs, detail, method, seconds in rows:
        print("%-5s %-8s %-24s %-5s by %-7s %5.1f s  %s"
              % ("DIFF" if differs else "SAME", "%d/%d" % key, name_of(key), "metal" if is_metal(key) else "base",
                 method, seconds, detail))

    # ==================================================================
    # Verdict
    # ==================================================================

    failures = 0
    base = [key for key, differs, _, _, _ in rows if differs and not is_metal(key)]
    base_count = sum(1 for key in keys if not is_metal(key))
    print("%s  %-20s %d of %d base layers differ%s"
          % ("FAIL" if base else "PASS", "base layers", len(base), base_count,
             ": " + ", ".join("%d/%d %s" % (key + (name_of(key),)) for key in base) if base else ""))
    failures += bool(base)

    print("%s  %-20s %d placed cell instances in the reference, %d in the changed file, "
          "%d moved, %d added, %d removed%s"
          % ("PASS" if placement_ok else "FAIL", "placement", placements["reference"], placements["changed"],
             len(moved), len(added), len(removed),
             ": " + "; ".join(faults[:EXAMPLES]) + ("; ..." if len(faults) > EXAMPLES else "") if faults else ""))
    failures += not placement_ok

    # Masks in the kit's order of layers
    order = {}
    for key in names:
        order.setdefault(names[key].split(".")[0], len(order))
    masks = sorted({name_of(key).split(".")[0] for key, differs, _, _, _ in rows if differs},
                   key=lambda mask: (order.get(mask, len(order)), mask))
    print("MASKS %s" % (" ".join(masks) if masks else "none"))
    print("INFO  run time             %.1f s, %d threads" % (time.time() - started, args.threads))
    print("%d failed" % failures)
    return 1 if failures else 0


def arguments(argv=None):
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2")
    parser = argparse.ArgumentParser(description="List the masks that differ between two GDS files.")
    parser.add_argument("reference")
    parser.add_argument("changed")
    parser.add_argument("--top", default=None, help="top cell, when a file has several")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--layer-properties", default=os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.lyp"))
    parser.add_argument("--tech-lef", default=os.path.join(kit, "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_tech.lef"))
    return parser.parse_args(argv)


def main():
    args = arguments()
    try:
        return run(args)
    except InputError as error:
        print("FAIL  input                %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
