#!/usr/bin/env python3
# ----------------------------------------------------------------------
# unit_side.py    Placed cells of a unit against one macro's pin edge
# ----------------------------------------------------------------------
#
# Usage: unit_side.py NETLIST DEF --unit vertex --macro vertex.previous_row.macro
#        [--max-south N]
#
# The unit's cells are those that the area breakdown charges to the
# unit's registers alone, read from the synthesized netlist and found
# by name in the placed DEF. A net of the unit crosses the macro when
# it has pins both north of the macro's top edge and south of its bottom
# edge within the macro's width, and its detour is the extra length of a
# route round the macro's east end. The check fails when more of the
# unit's cells than --max-south lie south of the macro within its width.

import argparse
import collections
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import area_breakdown  # noqa: E402


def read_def(path):
    components = {}
    nets = []
    units = 1000
    section = None
    pending = ""
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) > 3:
                units = int(words[3])
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            record, pending = pending.strip(), ""
            if section == "COMPONENTS":
                match = re.match(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", record)
                if match:
                    name = match.group(1).replace("\\", "")
                    components[name] = (match.group(5), int(match.group(3)) / units, int(match.group(4)) / units)
            else:
                pins = re.findall(r"\( (\S+) (\S+) \)", record)
                nets.append([(inst.replace("\\", ""), pin) for inst, pin in pins if inst != "PIN"])
    if not components:
        sys.exit("FAIL  no placed components in %s" % path)
    return components, nets, units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("--unit", default="vertex")
    parser.add_argument("--macro", default="vertex.previous_row.macro")
    parser.add_argument("--macro-size", nargs=2, type=float, default=(784.48, 118.78),
                        metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--max-south", type=int, default=None)
    args = parser.parse_args()

    cells = area_breakdown.read_netlist(args.netlist)
    charged = area_breakdown.charge(cells)
    unit_cells = set()
    for (name, kind, _), groups in zip(cells, charged):
        if area_breakdown.MACRO.match(kind) or kind.startswith("sg13g2_tie"):
            continue
        if groups and all(area_breakdown.unit_of(g) == args.unit for g in groups):
            unit_cells.add(name)

    components, nets, _ = read_def(args.def_file)
    if args.macro not in components:
        sys.exit("FAIL  macro %s not placed in %s" % (args.macro, args.def_file))
    orient, mx, my = components[args.macro]
    width, height = args.macro_size
    x0, y0, x1, y1 = mx, my, mx + width, my + height

    placed = [name for name in unit_cells if name in components]
    if len(placed) < 0.5 * len(unit_cells):
        sys.exit("FAIL  only %d of %d %s cells found in %s" % (len(placed), len(unit_cells), args.unit, args.def_file))

    sides = collections.Counter()
    for name in placed:
        _, x, y = components[name]
        if x0 <= x <= x1:
            sides["north" if y >= y1 else "south" if y <= y0 else "inside"] += 1
        else:
            sides["beside"] += 1

    # Clock nets get their trees later, and scan nets carry only the
    # shift mode, so both are counted apart.
    crossing = 0
    detours = []
    apart = 0
    unit_nets = 0
    for pins in nets:
        members = [inst for inst, _ in pins]
        if not any(inst in unit_cells or inst == args.macro for inst in members):
            continue
        unit_nets += 1
        if any(pin in ("CLK", "GCLK", "A_CLK", "B_CLK", "SCD", "SCE") for _, pin in pins):
            apart += 1
            continue
        north = south = False
        lowest = highest = None
        for inst, pin in pins:
            # Signal pins lie on the south edge, or on the north one when mirrored
            if inst == args.macro:
                if pin.startswith(("A_", "B_")):
                    middle = (x0 + x1) / 2.0
                    if orient == "FS":
                        north = True
                        highest = middle if highest is None else max(highest, middle)
                    else:
                        south = True
                        lowest = middle if lowest is None else max(lowest, middle)
                continue
            if inst not in components:
                continue
            _, x, y = components[inst]
            if x0 <= x <= x1:
                if y >= y1:
                    north = True
                    highest = x if highest is None else max(highest, x)
                if y <= y0:
                    south = True
                    lowest = x if lowest is None else max(lowest, x)
        if north and south:
            crossing += 1
            detours.append(2.0 * (x1 - max(lowest, highest)))

    print("macro %s at (%.2f, %.2f) to (%.2f, %.2f), pins %s" % (args.macro, x0, y0, x1, y1,
          "north" if orient == "FS" else "south"))
    print("%s cells placed: %d of %d in the netlist" % (args.unit, len(placed), len(unit_cells)))
    for side in ("north", "south", "beside", "inside"):
        print("  %-7s %6d  %5.1f%%" % (side, sides[side], 100.0 * sides[side] / max(1, len(placed))))
    print("%s nets: %d, clock and scan nets apart: %d" % (args.unit, unit_nets, apart))
    print("signal nets with pins north and south of the macro: %d" % crossing)
    if detours:
        detours.sort()
        print("  detour round the east end: median %.0f um, longest %.0f um" % (detours[len(detours) // 2], detours[-1]))
    if args.max_south is not None:
        verdict = "PASS" if sides["south"] <= args.max_south else "FAIL"
        print("%s  %d %s cells south of the macro, at most %d allowed" % (verdict, sides["south"], args.unit, args.max_south))
        return 0 if verdict == "PASS" else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
