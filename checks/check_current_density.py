#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_current_density.py    Supply current density against LEF limits
# ----------------------------------------------------------------------

import argparse
import collections
import csv
import os
import re
import sys

BIN_UM    = 20.0
TOLERANCE = 0.01


# ======================================================================
# Technology LEF
# ======================================================================

def read_tech_lef(path):
    """Layers in order with their type, least width and DC limit."""
    layers, layer = [], None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and layer is None:
                layer = {"name": words[1], "type": None, "width": None, "limit": None}
            elif layer is not None and words[0] == "END" and len(words) > 1 and words[1] == layer["name"]:
                layers.append(layer)
                layer = None
            elif layer is not None and words[0] == "TYPE":
                layer["type"] = words[1]
            elif layer is not None and words[0] == "WIDTH" and layer["width"] is None:
                layer["width"] = float(words[1])
            elif layer is not None and words[0] == "DCCURRENTDENSITY":
                if words[1] != "AVERAGE" or not re.match(r"^[\d.]+$", words[2]):
                    sys.exit("FAIL  %s: DC limit of %s is a table, which this check does not read"
                             % (path, layer["name"]))
                layer["limit"] = float(words[2])
    return layers


def read_lef_vias(path):
    """Fixed vias of a LEF: layers, cut count and metal shapes in um."""
    vias, name, layer = {}, None, None
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2 and name is None:
                name = words[1]
                vias[name] = {"layers": [], "cuts": 0, "shapes": collections.defaultdict(list)}
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "LAYER":
                layer = words[1]
                vias[name]["layers"].append(layer)
            elif name and words[0] == "RECT" and layer:
                vias[name]["shapes"][layer].append(tuple(float(value) for value in words[1:5]))
    return vias


def read_macro_pins(paths):
    """Supply pin shapes and the size of each macro, in um."""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        supply = False
        with open(path) as source:
            for line in source:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": None, "pins": collections.defaultdict(list)}
                elif macro and words[0] == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin, supply, layer = words[1], False, None
                elif macro and pin and words[0] == "USE":
                    supply = words[1] in ("POWER", "GROUND")
                elif macro and pin and words[0] == "LAYER":
                    layer = words[1]
                elif macro and pin and supply and layer and words[0] == "RECT":
                    macros[macro]["pins"][pin].append((layer, tuple(float(value) for value in words[1:5])))
                elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


# ======================================================================
# DEF supply wiring
# ======================================================================

def via_rule_shapes(fields):
    """Metal shapes and cut count of a via generated from a rule."""
    cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
    space_x, space_y = (int(value) for value in fields["CUTSPACING"])
    rows, columns = (int(value) for value in fields["ROWCOL"])
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
    bottom, cut, top = fields["LAYERS"]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2.0
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2.0
    shapes = {
        bottom: [(-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y)],
        cut: [(-half_x, -half_y, half_x, half_y)],
        top: [(-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y)],
    }
    return [bottom, cut, top], rows * columns, shapes


def read_def(path, lef_vias, routing, macros):
    """Supply wires, vias and macro pins of each special net, in um."""
    units, text_section = 1000.0, None
    via_defs, components = {}, {}
    nets = collections.defaultdict(lambda: {"shapes": collections.defaultdict(list), "vias": [], "pins": set()})
    entry = ""
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
                continue
            head = line.split()[0] if line.strip() else ""
            if head in ("VIAS", "SPECIALNETS", "COMPONENTS") and text_section is None:
                text_section, entry = head, ""
                continue
            if text_section and head == "END" and line.split()[1] == text_section:
                text_section = None
                continue
            if text_section is None:
                continue
            entry += line
            if not line.rstrip().endswith(";"):
                continue
            if text_section == "VIAS":
                parse_via_def(entry, via_defs)
            elif text_section == "COMPONENTS":
                match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
                if match and match.group(2) in macros:
                    components[match.group(1)] = (match.group(2), int(match.group(3)) / units,
                                                  int(match.group(4)) / units, match.group(5))
            else:
                parse_special_net(entry, via_defs, lef_vias, routing, nets, units)
            entry = ""

    # Supply pins of the macros, placed
    for component, (master, x, y, orientation) in components.items():
        size = macros[master]["size"]
        for pin, shapes in macros[master]["pins"].items():
            for name, net in nets.items():
                if pin in net["pins"]:
                    for layer, box in shapes:
                        net["shapes"][layer].append(place_box(box, size, x, y, orientation))
    return nets


def parse_via_def(entry, via_defs):
    match = re.search(r"-\s+(\S+)", entry)
    if not match:
        return
    fields = {}
    for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "LAYERS"):
        found = re.search(r"\+ %s((?:\s+[^+\s;]+)+)" % key, entry)
        if found:
            fields[key] = found.group(1).split()
    if "CUTSIZE" in fields:
        fields.setdefault("ROWCOL", ["1", "1"])
        via_defs[match.group(1)] = via_rule_shapes(fields)
        return
    shapes = collections.defaultdict(list)
    for layer, *box in re.findall(r"\+ (?:RECT|POLYGON) (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
        shapes[layer].append(tuple(int(value) for value in box))
    layers = list(shapes)
    if len(layers) == 3:
        via_defs[match.group(1)] = (layers, len(shapes[layers[1]]), dict(shapes))


def parse_special_net(entry, via_defs, lef_vias, routing, nets, units):
    name = re.search(r"-\s+(\S+)", entry).group(1)
    net = nets[name]
    net["pins"].update(re.findall(r"\(\s*\*\s+(\S+)\s*\)", entry))
    for chunk in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD)\b", entry)[1:]:
        header = re.match(r"\s*(\S+)\s+(\d+)", chunk)
        if not header:
            continue
        layer, width = header.group(1), int(header.group(2)) / units
        points = []
        for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)", chunk):
            x = points[-1][0] if x == "*" else int(x) / units
            y = points[-1][1] if y == "*" else int(y) / units
            points.append((x, y))
        tail = chunk[chunk.rfind(")") + 1:].split()
        via = tail[0] if tail and tail[0] not in (";",) else None
        if via and points:
            x, y = points[-1]
            if via in via_defs:
                layers, cuts, shapes = via_defs[via]
                scale = 1.0 / units
            elif via in lef_vias:
                layers = [layer for layer in lef_vias[via]["layers"]]
                shapes = lef_vias[via]["shapes"]
                cuts = len(shapes[layers[1]]) if len(layers) == 3 else 0
                scale = 1.0
            else:
                sys.exit("FAIL  via %s of %s is defined nowhere" % (via, name))
            for shape_layer, boxes in shapes.items():
                for box in boxes:
                    placed = (x + box[0] * scale, y + box[1] * scale, x + box[2] * scale, y + box[3] * scale)
                    if shape_layer in routing:
                        net["shapes"][shape_layer].append(placed)
            cut_box = [(x + box[0] * scale, y + box[1] * scale, x + box[2] * scale, y + box[3] * scale)
                       for box in shapes[layers[1]]]
            net["vias"].append({"bottom": layers[0], "top": layers[2], "cuts": cuts,
                                "box": (min(box[0] for box in cut_box), min(box[1] for box in cut_box),
                                        max(box[2] for box in cut_box), max(box[3] for box in cut_box))})
        elif width > 0 and len(points) >= 2:
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                half = width / 2.0
                net["shapes"][layer].append((min(x0, x1) - half, min(y0, y1) - half,
                                             max(x0, x1) + half, max(y0, y1) + half))


def place_box(box, size, x, y, orientation):
    width, height = size
    turns = {"N": lambda u, v: (u, v), "S": lambda u, v: (width - u, height - v),
             "FN": lambda u, v: (width - u, v), "FS": lambda u, v: (u, height - v),
             "W": lambda u, v: (height - v, u), "E": lambda u, v: (v, width - u),
             "FW": lambda u, v: (v, u), "FE": lambda u, v: (height - v, width - u)}
    corners = [turns[orientation](box[0], box[1]), turns[orientation](box[2], box[3])]
    return (min(point[0] for point in corners) + x, min(point[1] for point in corners) + y,
            max(point[0] for point in corners) + x, max(point[1] for point in corners) + y)


# ======================================================================
# Lookup by location
# ======================================================================

class Index:
    def __init__(self, boxes):
        self.boxes = boxes
        self.bins = collections.defaultdict(list)
        for number, box in enumerate(boxes):
            for column in range(int(box[0] // BIN_UM), int(box[2] // BIN_UM) + 1):
                for row in range(int(box[1] // BIN_UM), int(box[3] // BIN_UM) + 1):
                    self.bins[(column, row)].append(number)

    def holding(self, x, y, margin=TOLERANCE):
        found = []
        for number in self.bins.get((int(x // BIN_UM), int(y // BIN_UM)), ()):
            box = self.boxes[number]
            if box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin:
                found.append(number)
        return found


# ======================================================================
# Check
# ======================================================================

def read_currents(path):
    with open(path) as source:
        reader = csv.reader(source)
        header = next(reader)
        columns = {name.strip(): number for number, name in enumerate(header)}
        needed = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
        if any(name not in columns for name in needed):
            sys.exit("FAIL  %s lacks the columns %s" % (path, ", ".join(needed)))
        width = columns.get("Width")
        for row in reader:
            yield (row[columns[needed[0]]], float(row[columns[needed[1]]]), float(row[columns[needed[2]]]),
                   row[columns[needed[3]]], float(row[columns[needed[4]]]), float(row[columns[needed[5]]]),
                   abs(float(row[columns[needed[6]]])),
                   float(row[width]) if width is not None and row[width].strip() else None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("currents", nargs="+", help="NET.current.csv files, in amperes")
    parser.add_argument("--lef", required=True, help="technology LEF with the DC limits")
    parser.add_argument("--def", dest="def_file", help="routed DEF for the widths of supply wires")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a macro with supply pins")
    args = parser.parse_args()

    layers = read_tech_lef(args.lef)
    by_name = {layer["name"]: layer for layer in layers}
    routing = [layer["name"] for layer in layers if layer["type"] == "ROUTING"]
    cut_between = {}
    for number, layer in enumerate(layers):
        if layer["type"] == "CUT" and 0 < number < len(layers) - 1:
            below = [other["name"] for other in layers[:number] if other["type"] == "ROUTING"]
            above = [other["name"] for other in layers[number + 1:] if other["type"] == "ROUTING"]
            if below and above:
                cut_between[(below[-1], above[0])] = layer["name"]

    missing = [path for path in args.currents + [args.def_file] + args.macro_lef
               if path and not os.path.isfile(path)]
    if missing:
        for path in missing:
            print("FAIL  no file %s" % path)
        print("FAIL  the currents of the static drop analysis or the layout it read are missing")
        sys.exit(1)

    nets = {}
    if args.def_file:
        macros = read_macro_pins(args.macro_lef)
        nets = read_def(args.def_file, read_lef_vias(args.lef), set(routing), macros)

    print("Current density of every supply segment and via against the DC limits")
    print("of %s." % args.lef)
    print("Wires are judged in mA per um of width, vias in mA per cut, with the")
    print("current of a via array shared evenly by its cuts. A segment in no supply")
    print("shape of the DEF (a cell's own pin) takes the layer's least width, and a")
    print("via in no via array of the DEF one cut, which overstates both.")
    print()

    failures = 0
    for path in args.currents:
        net_name = os.path.basename(path).split(".")[0]
        net = nets.get(net_name)
        shape_index = {layer: Index(boxes) for layer, boxes in net["shapes"].items()} if net else {}
        via_index = collections.defaultdict(list)
        if net:
            for number, via in enumerate(net["vias"]):
                via_index[(via["bottom"], via["top"])].append(number)
            via_lookup = {pair: Index([net["vias"][number]["box"] for number in numbers])
                          for pair, numbers in via_index.items()}

        # Wires, each at the narrowest shape that holds its middle
        worst_wire = {}
        guessed_width = collections.Counter()
        via_current = collections.defaultdict(float)
        lone_vias = []
        feeds = []
        count = collections.Counter()
        for layer0, x0, y0, layer1, x1, y1, current, width in read_currents(path):
            if layer0 == layer1:
                count[layer0] += 1
                if width is None:
                    width = wire_width(shape_index.get(layer0), x0, y0, x1, y1)
                if width is None:
                    width = by_name[layer0]["width"]
                    guessed_width[layer0] += 1
                density = 1000.0 * current / width
                if layer0 not in worst_wire or density > worst_wire[layer0][0]:
                    worst_wire[layer0] = (density, current, width, x0, y0, x1, y1)
                continue
            pair = (layer0, layer1) if routing.index(layer0) < routing.index(layer1) else (layer1, layer0)
            count[cut_between[pair]] += 1
            found = None
            if net and pair in via_lookup:
                for x, y in ((x1, y1), (x0, y0)):
                    held = via_lookup[pair].holding(x, y, margin=1.0)
                    if held:
                        found = via_index[pair][held[0]]
                        break
            if found is None:
                lone_vias.append((cut_between[pair], current, x0, y0))
            else:
                via_current[found] += current
            upper = (x1, y1) if layer1 == pair[1] else (x0, y0)
            feeds.append((pair[1], upper[0], upper[1], current))

        if not count:
            print("FAIL  %s has no segments in %s" % (net_name, path))
            failures += 1

        for layer in routing:
            if layer not in worst_wire:
                continue
            density, current, width, x0, y0, x1, y1 = worst_wire[layer]
            limit = by_name[layer]["limit"]
            passed = limit is not None and density <= limit
            failures += not passed
            note = ", %d widths taken as the least" % guessed_width[layer] if guessed_width[layer] else ""
            print("%s  %s %-9s %7d segments, worst %.4f mA/um (%.4f mA over %.2f um at %.2f, %.2f), limit %s mA/um%s"
                  % ("PASS" if passed else "FAIL", net_name, layer, count[layer], density, 1000.0 * current,
                     width, (x0 + x1) / 2.0, (y0 + y1) / 2.0, "%g" % limit if limit is not None else "none", note))

        # Vias, each array's current shared by its cuts
        worst_cut = {}
        for number, current in via_current.items():
            via = net["vias"][number]
            cut = cut_between[(via["bottom"], via["top"])]
            per_cut = 1000.0 * current / max(via["cuts"], 1)
            if cut not in worst_cut or per_cut > worst_cut[cut][0]:
                worst_cut[cut] = (per_cut, via["cuts"], (via["box"][0] + via["box"][2]) / 2.0,
                                  (via["box"][1] + via["box"][3]) / 2.0)
        lone = collections.Counter()
        for cut, current, x, y in lone_vias:
            lone[cut] += 1
            if cut not in worst_cut or 1000.0 * current > worst_cut[cut][0]:
                worst_cut[cut] = (1000.0 * current, 1, x, y)
        for layer in layers:
            cut = layer["name"]
            if cut not in worst_cut:
                continue
            per_cut, cuts, x, y = worst_cut[cut]
            limit = layer["limit"]
            passed = limit is not None and per_cut <= limit
            failures += not passed
            note = ", %d elements with no via of the DEF taken as one cut" % lone[cut] if lone[cut] else ""
            print("%s  %s %-9s %7d elements, worst %.4f mA a cut (array of %d at %.2f, %.2f), limit %s mA%s"
                  % ("PASS" if passed else "FAIL", net_name, cut, count[cut], per_cut, cuts, x, y,
                     "%g" % limit if limit is not None else "none", note))

        # The top straps are the sources of the analysis and carry no
        # current in it. Each is judged with all the current that its vias
        # collect, as if it were fed from one end.
        top = max((feed[0] for feed in feeds), key=routing.index, default=None)
        straps = [box for box in (net["shapes"].get(top, []) if net else [])
                  if max(box[2] - box[0], box[3] - box[1]) >= 10.0 * min(box[2] - box[0], box[3] - box[1])]
        if straps:
            index = Index(straps)
            collected = collections.defaultdict(float)
            for layer, x, y, current in feeds:
                if layer == top:
                    held = index.holding(x, y)
                    if held:
                        collected[held[0]] += current
            worst = None
            for number, current in collected.items():
                box = straps[number]
                width = min(box[2] - box[0], box[3] - box[1])
                density = 1000.0 * current / width
                if worst is None or density > worst[0]:
                    worst = (density, current, width, box)
            if worst:
                density, current, width, box = worst
                limit = by_name[top]["limit"]
                passed = limit is not None and density <= limit
                failures += not passed
                print("%s  %s %-9s %7d straps, worst %.4f mA/um with all its %.3f mA at one end (%.2f um wide at %.2f, %.2f), limit %g mA/um"
                      % ("PASS" if passed else "FAIL", net_name, top, len(collected), density, 1000.0 * current,
                         width, (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0, limit))
        print()

    if failures:
        print("FAIL  %d layers over their DC limit or without segments" % failures)
        sys.exit(1)
    print("PASS  every supply segment and via within the DC limits")


def wire_width(index, x0, y0, x1, y1):
    """Narrowest extent across the segment of the shapes at its middle."""
    if index is None:
        return None
    x, y = (x0 + x1) / 2.0, (y0 + y1) / 2.0
    widths = []
    for number in index.holding(x, y):
        box = index.boxes[number]
        if abs(y1 - y0) > abs(x1 - x0):
            widths.append(box[2] - box[0])
        elif abs(x1 - x0) > abs(y1 - y0):
            widths.append(box[3] - box[1])
        else:
            widths.append(min(box[2] - box[0], box[3] - box[1]))
    return min(widths) if widths else None


if __name__ == "__main__":
    main()
