#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pin_order.py    Pin order document from the routed DEF
# ----------------------------------------------------------------------

import argparse
import re
import sys


# ======================================================================
# DEF pins
# ======================================================================

def read_pins(path):
    """Die box, distance unit and the pins' shapes, in DEF units."""
    die, units, pins = None, None, []
    entry = None
    with open(path) as source:
        for line in source:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (values[0], values[1], values[2], values[3])
            elif line.startswith("PINS"):
                entry = ""
            elif line.startswith("END PINS"):
                break
            elif entry is not None:
                entry += line
                if line.rstrip().endswith(";"):
                    pins.append(parse_pin(entry))
                    entry = ""
    if die is None or units is None or not pins:
        sys.exit("%s: no die area, units or pins" % path)
    return die, units, pins


def parse_pin(entry):
    name = re.search(r"-\s+(\S+)\s+\+ NET", entry).group(1)
    direction = re.search(r"\+ DIRECTION (\S+)", entry)
    use = re.search(r"\+ USE (\S+)", entry)
    shapes = [(layer, tuple(int(value) for value in box))
              for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
    place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
    if place is None or not shapes:
        sys.exit("pin %s has no placed shape" % name)
    x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
    return {
        "name": name.replace("\\", ""),
        "direction": direction.group(1) if direction else "INOUT",
        "use": use.group(1) if use else "SIGNAL",
        "shapes": [(layer, placed(box, x, y, orientation)) for layer, box in shapes],
    }


def placed(box, x, y, orientation):
    """A shape of a pin moved to its place, by the DEF's orientations."""
    corners = [(box[0], box[1]), (box[2], box[3])]
    turns = {"N": lambda u, v: (u, v), "S": lambda u, v: (-u, -v),
             "E": lambda u, v: (v, -u), "W": lambda u, v: (-v, u),
             "FN": lambda u, v: (-u, v), "FS": lambda u, v: (u, -v),
             "FE": lambda u, v: (v, u), "FW": lambda u, v: (-v, -u)}
    moved = [turns[orientation](u, v) for u, v in corners]
    return (min(point[0] for point in moved) + x, min(point[1] for point in moved) + y,
            max(point[0] for point in moved) + x, max(point[1] for point in moved) + y)


# ======================================================================
# Edges
# ======================================================================

EDGES = [
    ("West", "from south to north"),
    ("East", "from south to north"),
    ("South", "from west to east"),
    ("North", "from west to east"),
]


def edge_of(box, die):
    """The die edge that a pin shape touches, and its offset along it."""
    gaps = {"West": box[0] - die[0], "East": die[2] - box[2],
            "South": box[1] - die[1], "North": die[3] - box[3]}
    edge = min(gaps, key=gaps.get)
    if gaps[edge] != 0:
        return None, None
    if edge in ("West", "East"):
        return edge, (box[1] + box[3]) / 2.0 - die[1]
    return edge, (box[0] + box[2]) / 2.0 - die[0]


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def heading(text, mark):
    return [text, mark * len(text)]


# ======================================================================
# Document
# ======================================================================

def document(die, units, pins):
    um = float(units)
    width, height = (die[2] - die[0]) / um, (die[3] - die[1]) / um
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]

    placed_pins = {edge: [] for edge, _ in EDGES}
    for pin in signals:
        layer, box = pin["shapes"][0]
        edge, offset = edge_of(box, die)
        if edge is None:
            sys.exit("pin %s lies on no edge of the die" % pin["name"])
        placed_pins[edge].append((offset, pin["name"], pin["direction"].lower(), layer))

    title = "Arawana-PIR Pin Order"
    lines = [
        ".. " + "-" * 70,
        ".. pins.rst    Pin order of arawana_pir along each edge",
        ".. " + "-" * 70,
        "",
        "=" * len(title), title, "=" * len(title),
        "",
    ]
    lines += heading("1. Outline", "=")
    lines += [
        "",
        "This document is generated from the routed DEF by ``checks/pin_order.py``",
        "whenever the hand-off views are built, and is not edited by hand. The",
        "block measures {:,.2f} um by {:,.2f} um. Each offset is the centre of a".format(width, height),
        "pin, measured along its edge from the south-west corner of the die.",
        "",
        "The number of signal pins on each edge is given below.",
        "",
    ]
    summary = []
    for edge, _ in EDGES:
        layers = sorted({entry[3] for entry in placed_pins[edge]})
        summary.append((edge, len(placed_pins[edge]), ", ".join(layers) if layers else "none"))
    lines += table(["Edge", "Pins", "Layers"], summary)
    lines.append("")

    number = 2
    for edge, order in EDGES:
        if not placed_pins[edge]:
            continue
        lines += heading("%d. %s edge" % (number, edge), "=")
        lines += ["", "The %s edge holds %d pins, listed %s." % (edge.lower(), len(placed_pins[edge]), order), ""]
        rows = [(name, direction, layer, "{:,.3f}".format(offset / um))
                for offset, name, direction, layer in sorted(placed_pins[edge], key=lambda entry: (entry[0], entry[1]))]
        lines += table(["Pin", "Direction", "Layer", "Offset (um)"], rows)
        lines.append("")
        number += 1

    straps = []
    for pin in supplies:
        for layer, box in pin["shapes"]:
            full = box[1] <= die[1] and box[3] >= die[3]
            if full:
                straps.append(((box[0] + box[2]) / 2.0 - die[0], pin["name"], layer, (box[2] - box[0]) / um))
    lines += heading("%d. Supply pins" % number, "=")
    lines += [
        "",
        "The supply pins are straps that run the full height of the block, listed",
        "from west to east with the offset of each centre from the west edge.",
        "",
    ]
    rows = [(name, layer, "%.2f" % strap_width, "{:,.3f}".format(offset / um))
            for offset, name, layer, strap_width in sorted(straps)]
    lines += table(["Net", "Layer", "Width (um)", "Offset (um)"], rows)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    die, units, pins = read_pins(args.def_file)
    text = document(die, units, pins)
    with open(args.output, "w") as target:
        target.write(text)
    print("wrote %s, %d pins" % (args.output, len(pins)))


if __name__ == "__main__":
    main()
