#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py    Placed design against floorplan and scan targets
# ----------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys


# ======================================================================
# Settings and views
# ======================================================================

def read_settings(path):
    settings = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"^set\s+(\w+)\s+([^\s{}\[\]]+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    """Sizes of macros and cells, pin directions, and the layer order."""
    sizes, directions, layers, blocks = {}, {}, [], set()
    for path in paths:
        macro = pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and macro is None and len(words) == 2:
                    layers.append(words[1])
                elif words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[(macro, pin)] = words[1]
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return sizes, directions, layers, blocks


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set()}
    with open(path) as source:
        text = source.read()
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x, y, count_x * step_x, count_y))

    section = text[text.find("\nCOMPONENTS"):text.find("END COMPONENTS")]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", entry)
        design["components"][match.group(1).replace("\\", "")] = {
            "master": match.group(2),
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
            "halo": tuple(int(value) for value in halo.groups()) if halo else None,
        }

    section = text[text.find("\nPINS"):text.find("END PINS")]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][match.group(1)] = {
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(2)), int(place.group(3))) if place else None,
            "special": "+ SPECIAL" in entry,
        }

    section = text[text.find("\nNETS"):text.find("END NETS")]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
        design["nets"][match.group(1).replace("\\", "")] = [
            (instance.replace("\\", ""), pin) for instance, pin in terms]

    section = text[text.find("\nSPECIALNETS"):text.find("END SPECIALNETS")]
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\S+)\s+\d+", section))
    return design


# ======================================================================
# Checks
# ======================================================================

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print("%s  %-22s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def box_of(component, sizes, units):
    x, y, orientation = component["place"]
    width, height = sizes[component["master"]]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def partner(west):
    return west.replace("_in_", "_out_", 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--start-def", default=None,
                        help="placed DEF that an ECO layout inherits its starting utilization from")
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    lefs = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")]
    lefs += sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "*.lef")))
    settings = read_settings(args.settings)
    sizes, directions, layers, blocks = read_lef(lefs)
    design = read_def(args.def_file)
    report = Report()
    units = design["units"]
    um = float(units)

    # ==================================================================
    # Outline and utilization
    # ==================================================================

    rows = design["rows"]
    row_height = round(float(settings["row_height"]) * units)
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] for row in rows), max(row[1] for row in rows) + row_height)
    core_width = (core[2] - core[0]) / um
    core_height = (core[3] - core[1]) / um

    macros = {name: component for name, component in design["components"].items()
              if component["master"] in blocks}
    cells = {name: component for name, component in design["components"].items()
             if component["master"] not in blocks}
    unplaced = [name for name, component in design["components"].items() if component["place"] is None]
    report.check("placed", not unplaced, "%d instances unplaced" % len(unplaced))

    # An ECO layout keeps the placement that it starts from, so its
    # starting utilization is that of the placed start database.
    start = read_def(args.start_def) if args.start_def else design
    area = sum(sizes[component["master"]][0] * sizes[component["master"]][1]
               for component in start["components"].values())
    utilization = 100.0 * area / (core_width * core_height)
    target = 100.0 * float(settings["utilization"])
    report.check("utilization", abs(utilization - target) <= 1.5,
                 "%.2f%% of the core, target %.1f%% +-1.5%s" % (
                     utilization, target, ", from %s" % args.start_def if args.start_def else ""))

    aspect = core_height / core_width
    report.check("aspect", abs(aspect - float(settings["aspect"])) <= 0.01,
                 "core %.2f x %.2f um, height over width %.3f" % (core_width, core_height, aspect))

    # ==================================================================
    # Macros
    # ==================================================================

    boxes = {}
    for name, macro in macros.items():
        if macro["place"] is None:
            continue
        boxes[name] = box_of(macro, sizes, units)
        x, y, orientation = macro["place"]
        report.check("macro orientation", orientation in ("N", "FS"),
                     "%s is %s" % (name, {"N": "R0", "FS": "MX"}.get(orientation, orientation)))
        grid = round(0.005 * units)
        report.check("macro grid", x % grid == 0 and y % grid == 0,
                     "%s at (%.3f, %.3f)" % (name, x / um, y / um))
        box = boxes[name]
        inside = box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3]
        report.check("macro in core", inside, name)

    names = sorted(boxes)
    crossing = [(first, second) for index, first in enumerate(names) for second in names[index + 1:]
                if overlaps(boxes[first], boxes[second])]
    report.check("macro overlap", not crossing, "%d overlapping pairs %s" % (len(crossing), crossing[:2]))
    report.check("macro count", len(boxes) == 8, "%d macros placed" % len(boxes))

    # ==================================================================
    # Halos and keep-outs
    # ==================================================================

    halo = round(float(settings["halo"]) * units)
    for name, macro in macros.items():
        report.check("halo", macro["halo"] is not None and min(macro["halo"]) >= halo,
                     "%s halo %s" % (name, macro["halo"]))
    halo_boxes = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes.values()]
    intruders = []
    for name, cell in cells.items():
        if cell["place"] is None:
            continue
        x0, y0, x1, y1 = box_of(cell, sizes, units)
        centre = ((x0 + x1) // 2, (y0 + y1) // 2)
        if any(box[0] < centre[0] < box[2] and box[1] < centre[1] < box[3] for box in halo_boxes):
            intruders.append(name)
    report.check("halo keep-out", not intruders,
                 "%d cells inside a macro halo %s" % (len(intruders), intruders[:3]))
    row_intruders = [row for row in rows for box in boxes.values()
                     if overlaps((row[0], row[1], row[0] + row[2], row[1] + row_height), box)]
    report.check("rows", not row_intruders, "%d rows under a macro" % len(row_intruders))

    die = design["die"]
    centre_x = (die[0] + die[2]) / 2
    keepout = float(settings["clock_keepout"]) * units
    south_strip = float(settings["south_strip"]) * units
    entry = (centre_x - keepout, die[1], centre_x + keepout, core[1] + south_strip)
    report.check("clock entry", not any(overlaps(entry, box) for box in boxes.values()),
                 "south edge centre clear of macros over %.0f um" % (2 * keepout / um))

    # ==================================================================
    # Pins
    # ==================================================================

    pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}

    def side(pin):
        x, y = pin["place"]
        if x <= die[0] + units:
            return "west"
        if x >= die[2] - units:
            return "east"
        if y <= die[1] + units:
            return "south"
        return "north"

    wrong_side = []
    for name, pin in sorted(pins.items()):
        if re.match(r"^(dem|ro)_in_", name):
            wanted = "west"
        elif re.match(r"^(dem|ro)_out_", name):
            wanted = "east"
        else:
            wanted = "south"
        found = "unplaced" if pin["place"] is None else side(pin)
        if found != wanted:
            wrong_side.append("%s on %s, not %s" % (name, found, wanted))
    report.check("pin sides", not wrong_side, "%d of %d ports misplaced %s" % (
        len(wrong_side), len(pins), wrong_side[:3]))

    fronts = [box for name, box in boxes.items()
              if not macros[name]["master"].startswith("RM_IHPSG13_1P_512x64")]
    banks = [box for name, box in boxes.items()
             if macros[name]["master"].startswith("RM_IHPSG13_1P_512x64")]
    middle = (max(box[3] for box in fronts) if fronts else core[1],
              min(box[1] for box in banks) if banks else core[3])
    unmatched, outside = [], []
    wests = sorted(name for name in pins if re.match(r"^(dem|ro)_in_", name))
    for west in wests:
        east = partner(west)
        if east not in pins or pins[west]["place"] is None or pins[east]["place"] is None:
            unmatched.append("%s without %s" % (west, east))
            continue
        if (pins[west]["place"][1] != pins[east]["place"][1]
                or not pins[west]["layer"] == pins[east]["layer"] == settings["side_pin_layer"]):
            unmatched.append("%s at %.3f on %s, %s at %.3f on %s" % (
                west, pins[west]["place"][1] / um, pins[west]["layer"],
                east, pins[east]["place"][1] / um, pins[east]["layer"]))
        y = pins[west]["place"][1]
        if not middle[0] + halo <= y <= middle[1] - halo:
            outside.append("%s at %.3f" % (west, y / um))
    report.check("east west partners", not unmatched and len(wests) > 0, "%d pairs, %d differ %s" % (
        len(wests), len(unmatched), unmatched[:2]))
    report.check("chained pin band", not outside, "middle band %.1f to %.1f um, %d outside %s" % (
        middle[0] / um, middle[1] / um, len(outside), outside[:2]))
    for clock in ("clk", "cfg_clk"):
        place = pins.get(clock, {}).get("place")
        report.check("clock pin", place is not None and side(pins[clock]) == "south"
                     and abs(place[0] - centre_x) <= keepout,
                     "%s at %s" % (clock, None if place is None else "%.2f um" % (place[0] / um)))

    # ==================================================================
    # Scan chains
    # ==================================================================

    nets = design["nets"]
    net_of = {}
    for net, terms in nets.items():
        for term in terms:
            net_of[term] = net

    def driver(net):
        for instance, pin in nets.get(net, []):
            if instance != "PIN":
                master = design["components"][instance]["master"]
                if directions.get((master, pin)) == "OUTPUT":
                    return (instance, pin)
        return None

    def domain(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for name, pin in nets[net] if name == "PIN"]
            if ports:
                return ports[0]
            source = driver(net)
            if source is None:
                return None
            master = design["components"][source[0]]["master"]
            if master == settings["clock_gate"]:
                net = net_of.get((source[0], "CLK"))
            elif re.match(r"^sg13g2_(buf|inv)_", master):
                net = net_of.get((source[0], "A"))
            else:
                return None
        return None

    # Spare flops stay off the chains, with their scan pins tied.
    scan_flops = {name for name, component in design["components"].items()
                  if component["master"].startswith("sg13g2_sdf") and not name.startswith("spare_")}
    spare_flops = {name for name, component in design["components"].items()
                   if component["master"].startswith("sg13g2_sdf") and name.startswith("spare_")}
    stitched = set()
    chains = 0
    # Repair buffers, inverters and hold delay cells may stand between a
    # flop and the next scan input.
    def scan_loads(net):
        loads, outputs, seen, pending = [], [], set(), [net]
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for name, pin in nets[current]:
                if name == "PIN" and pin.startswith("scan_out"):
                    outputs.append(pin)
                elif pin == "SCD" and name in scan_flops:
                    loads.append(name)
                elif pin == "A" and re.match(r"^sg13g2_(buf|inv|dlygate)", design["components"][name]["master"]):
                    pending.append(net_of.get((name, "X"), net_of.get((name, "Y"))))
        return loads, outputs

    for index in range(int(settings["scan_chains"])):
        net = net_of.get(("PIN", "scan_in[%d]" % index))
        length, domains, end = 0, set(), None
        while net is not None and length <= len(scan_flops):
            loads, outputs = scan_loads(net)
            if outputs and not loads:
                end = outputs[0]
                break
            if len(loads) != 1:
                break
            flop = loads[0]
            stitched.add(flop)
            domains.add(domain(flop))
            length += 1
            net = net_of.get((flop, "Q"))
        whole = end == "scan_out[%d]" % index and length > 0
        chains += whole
        report.check("scan chain", whole and len(domains) == 1 and None not in domains,
                     "scan_in[%d] to %s, %d flops on %s" % (index, end, length, sorted(map(str, domains))))
    report.check("scan chain count", chains == int(settings["scan_chains"]), "%d chains" % chains)
    report.check("scan coverage", stitched == scan_flops,
                 "%d of %d scan flops stitched" % (len(stitched & scan_flops), len(scan_flops)))
    on_chains = sorted(name for name in spare_flops
                       if (name, "SCD") in net_of and any(pin == "Q" or other == "PIN" for other, pin in nets[net_of[(name, "SCD")]]))
    report.check("spare flops off chains", not on_chains,
                 "%d spare flops, %d with a flop output or port on their scan input%s" % (
                     len(spare_flops), len(on_chains), " (%s)" % on_chains[0] if on_chains else ""))
    plain = [name for name, component in design["components"].items()
             if re.match(r"^sg13g2_dfrbp", component["master"])]
    report.check("scan replacement", not plain, "%d flops without a scan twin" % len(plain))

    # ==================================================================
    # Routing layers
    # ==================================================================

    top = settings["top_layer"]
    low, high = settings["signal_layers"].split("-")
    routing = [layer for layer in layers if re.match(r"^(Metal\d|TopMetal\d)$", layer)]
    report.check("routing layers", high == top == "TopMetal1" and low in routing,
                 "signal layers %s, top layer %s" % (settings["signal_layers"], top))
    above = set(routing[routing.index(top) + 1:])
    used = {pin["layer"] for pin in design["pins"].values()} | design["special_layers"]
    report.check("nothing above top", not (used & above), "layers in use %s" % sorted(used & set(routing)))

    print("%d failed" % report.failures)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
