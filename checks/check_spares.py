#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_spares.py    Spare cell pool of the routed block
# ----------------------------------------------------------------------

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

SPARE       = re.compile(r"^spare_c(\d{3})_([a-z0-9]+)_(\d+)$")
SPARE_GATE  = re.compile(r"^spare_g(\d{2,})_(cgate|tielo|tiehi|sebuf)_0$")
FILLER      = re.compile(r"^sg13g2_(fill|decap)_")
MACRO       = re.compile(r"^RM_IHPSG13_")
TREE_CELL   = re.compile(r"^sg13g2_(buf|inv)_")
INVERTER    = re.compile(r"^sg13g2_inv_")
CLOCK_GATE  = re.compile(r"^sg13g2_s?lgcp_")
FLOP        = re.compile(r"^sg13g2_s?df")
SCAN_HOP    = re.compile(r"^sg13g2_(buf|inv|dlygate)")
BUFFER      = re.compile(r"^sg13g2_buf_")
TERM        = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT   = re.compile(r"^-\s+(\S+)\s+(\S+)")
PLACEMENT   = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")

TIES        = {"tielo": ("sg13g2_tielo", "L_LO", "lo"), "tiehi": ("sg13g2_tiehi", "L_HI", "hi")}
GATE_CELLS  = {"cgate": "sg13g2_slgcp_1", "tielo": "sg13g2_tielo", "tiehi": "sg13g2_tiehi", "sebuf": "sg13g2_buf_4"}
HIGH_PINS   = {"RESET_B", "SET_B"}
CLOCK_PIN   = "CLK"
CLOCK_PORTS = ("clk", "cfg_clk")
SCAN_ENABLE = "scan_en"
TIE_LOADS   = 8
LEAF_SINKS  = 8
TRACE_HOPS  = 64


class InputError(Exception):
    pass


# ======================================================================
# Inputs
# ======================================================================

class Library:
    """Sizes and signal pins of the standard cells."""

    def __init__(self, path):
        self.sizes   = {}
        self.pins    = {}
        self.antenna = set()
        macro = pin = None
        try:
            source = open(path)
        except OSError as error:
            raise InputError("cannot read %s: %s" % (path, error))
        with source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if head == "MACRO" and len(words) == 2:
                    macro, pin = words[1], None
                    self.pins[macro] = {}
                elif macro is None:
                    continue
                elif head == "CLASS" and "ANTENNACELL" in words:
                    self.antenna.add(macro)
                elif head == "SIZE":
                    self.sizes[macro] = (float(words[1]), float(words[3]))
                elif head == "PIN":
                    pin = words[1]
                elif head == "DIRECTION" and pin:
                    self.pins[macro][pin] = words[1]
                elif head == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    self.pins[macro].pop(pin, None)
                elif head == "END" and len(words) > 1:
                    if words[1] == macro:
                        macro = pin = None
                    elif words[1] == pin:
                        pin = None
        if not self.sizes:
            raise InputError("%s holds no cell sizes" % path)

    def direction(self, cell, pin):
        return self.pins.get(cell, {}).get(pin)

    def tied_inputs(self, cell):
        """Inputs of a spare cell with the tie level that each takes."""
        inputs = []
        for pin, direction in self.pins[cell].items():
            if direction != "INPUT" or pin == CLOCK_PIN:
                continue
            high = cell in self.antenna or pin in HIGH_PINS
            inputs.append((pin, "hi" if high else "lo"))
        return inputs

    def outputs(self, cell):
        return [pin for pin, direction in self.pins[cell].items() if direction == "OUTPUT"]


def read_mix(path):
    mix = []
    try:
        source = open(path)
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error))
    with source:
        for number, line in enumerate(source, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if (len(words) != 3 or not re.match(r"^[a-z0-9]+$", words[0]) or words[0] in TIES
                    or not words[2].isdigit() or int(words[2]) < 1):
                raise InputError("%s line %d: expected function, cell and count: %s"
                                 % (path, number, line.strip()))
            mix.append((words[0], words[1], int(words[2])))
    if not mix:
        raise InputError("%s lists no spare cell" % path)
    return mix


def read_settings(path):
    settings = {}
    try:
        source = open(path)
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error))
    with source:
        for line in source:
            match = re.match(r"^set\s+(\w+)\s+([^\s{}\[\]]+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Layout:
    """Rows, components and net connections of a DEF, read line by line.
    Routing, special nets and pin shapes are skipped."""

    def __init__(self, path):
        self.design     = None
        self.units      = None
        self.rows       = []
        self.components = {}
        self.nets       = {}
        self.net_of     = {}
        self.path       = path
        try:
            source = open(path)
        except OSError as error:
            raise InputError("cannot read %s: %s" % (path, error))
        with source:
            self.read(source)

    def read(self, source):
        declared = {}
        section = None
        pending = ""
        net = None
        routing = False
        for line in source:
            if section is None:
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if head == "DESIGN":
                    self.design = words[1]
                elif head == "UNITS":
                    self.units = int(words[3])
                elif head == "ROW":
                    self.rows.append((int(words[3]), int(words[4])))
                elif head in ("COMPONENTS", "NETS"):
                    section = head
                    declared[head] = int(words[1])
                elif head == "PINS" or head == "SPECIALNETS":
                    section = head
                continue

            if line.startswith("END ") and line.split()[1] == section:
                if pending.strip():
                    raise InputError("%s: unterminated %s entry: %s" % (self.path, section, pending[:80]))
                section = None
                continue

            if section == "COMPONENTS":
                pending += line
                if ";" not in line:
                    continue
                self.component(pending)
                pending = ""

            elif section == "NETS":
                if routing:
                    if ";" in line:
                        routing = False
                    continue
                text = line.strip()
                if text.startswith("- "):
                    if net is not None:
                        raise InputError("%s: net %s has no end" % (self.path, net))
                    name = text.split(None, 2)[1]
                    net = name.replace("\\", "")
                    if net in self.nets:
                        raise InputError("%s: net %s appears twice" % (self.path, net))
                    self.nets[net] = []
                    text = text[2 + len(name):]
                elif net is None:
                    if text:
                        raise InputError("%s: line outside a net: %s" % (self.path, text[:80]))
                    continue
                cut = (" " + text).find(" +")
                terms = text if cut < 0 else text[:cut]
                for instance, pin in TERM.findall(terms):
                    term = (instance.replace("\\", ""), pin)
                    self.nets[net].append(term)
                    self.net_of[term] = net
                if ";" in text:
                    net = None
                elif cut >= 0:
                    routing = True
                    net = None

        if section is not None:
            raise InputError("%s: %s section has no end" % (self.path, section))
        if self.units is None:
            raise InputError("%s has no UNITS DISTANCE MICRONS" % self.path)
        if not self.rows:
            raise InputError("%s has no ROW" % self.path)
        for name, found in (("COMPONENTS", len(self.components)), ("NETS", len(self.nets))):
            if name not in declared:
                raise InputError("%s has no %s section" % (self.path, name))
            if declared[name] != found:
                raise InputError("%s declares %d %s but %d were read"
                                 % (self.path, declared[name], name, found))
        strangers = [instance for instance, _ in self.net_of
                     if instance != "PIN" and instance not in self.components]
        if strangers:
            raise InputError("%s: nets name %d instances that are no component, %s"
                             % (self.path, len(strangers), strangers[0]))

    def component(self, text):
        text = text.strip()
        match = COMPONENT.match(text)
        if not match:
            raise InputError("%s: unreadable component: %s" % (self.path, text[:80]))
        place = PLACEMENT.search(text)
        name = match.group(1).replace("\\", "")
        self.components[name] = (
            match.group(2),
            (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None)

    @property
    def core_bottom(self):
        return min(y for _, y in self.rows)

    def box(self, name, library):
        """Placed box of a component in um, None where it is unplaced."""
        master, place = self.components[name]
        if place is None:
            return None
        width, height = library.sizes[master]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = place[0] / self.units
        y = place[1] / self.units
        return (x, y, x + width, y + height)

    def drivers(self, net, library):
        found = []
        for instance, pin in self.nets.get(net, ()):
            if instance == "PIN":
                found.append((instance, pin))
            elif library.direction(self.components[instance][0], pin) == "OUTPUT":
                found.append((instance, pin))
        return found


class Changes:
    """Change list of a metal-only ECO: new nets, and pins with the net
    that each takes."""

    def __init__(self, path):
        self.path = path
        self.nets = []
        self.pins = {}                          # (instance, pin): (net, line)
        try:
            source = open(path)
        except OSError as error:
            raise InputError("cannot read %s: %s" % (path, error))
        with source:
            for number, line in enumerate(source, 1):
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if words[0] == "net" and len(words) == 2:
                    if words[1] in self.nets:
                        raise InputError("%s line %d: net %s listed twice" % (path, number, words[1]))
                    self.nets.append(words[1])
                elif words[0] == "pin" and len(words) == 4:
                    term = (words[1], words[2])
                    if term in self.pins:
                        raise InputError("%s line %d: pin %s/%s listed twice" % (path, number, term[0], term[1]))
                    self.pins[term] = (words[3], number)
                else:
                    raise InputError("%s line %d: expected 'net NET' or 'pin INSTANCE PIN NET': %s"
                                     % (path, number, line.strip()))
        if not self.pins:
            raise InputError("%s lists no pin" % path)

    def instances(self):
        return {instance for instance, _ in self.pins}

    def pins_of(self, instance):
        return sorted((pin, net) for (name, pin), (net, _) in self.pins.items() if name == instance)


def read_list(path):
    """Spare names and cells of the hand-off file."""
    try:
        source = open(path)
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error))
    with source:
        reader = csv.DictReader(line for line in source if not line.startswith("#"))
        if not reader.fieldnames or "name" not in reader.fieldnames or "cell" not in reader.fieldnames:
            raise InputError("%s has no name and cell columns" % path)
        listed = {}
        for row in reader:
            if not row["name"] or not row["cell"]:
                raise InputError("%s line %d is incomplete" % (path, reader.line_num))
            listed[row["name"]] = row["cell"]
    return listed


# ======================================================================
# Pool
# ======================================================================

class Pool:
    """Spare cells of a layout sorted into clusters and clock gate groups."""

    def __init__(self, layout, library, mix):
        self.layout      = layout
        self.library     = library
        self.mix         = mix
        self.cells       = {}                   # name: (cluster, function, index)
        self.clusters    = defaultdict(dict)    # cluster: {(function, index): name}
        self.gate_cells  = {}                   # name: (group, function)
        self.groups      = defaultdict(dict)    # group: {function: name}
        self.misnamed    = []
        self.gate_clocks = {}
        functions = {function for function, _, _ in mix} | set(TIES)
        for name in layout.components:
            if not name.startswith("spare_"):
                continue
            match = SPARE.match(name)
            if match and match.group(2) in functions:
                key = (int(match.group(1)), match.group(2), int(match.group(3)))
                self.cells[name] = key
                self.clusters[key[0]][key[1:]] = name
                continue
            match = SPARE_GATE.match(name)
            if match:
                self.gate_cells[name] = (int(match.group(1)), match.group(2))
                self.groups[int(match.group(1))][match.group(2)] = name
                continue
            self.misnamed.append(name)
        self.gates = sorted(name for name, (_, function) in self.gate_cells.items() if function == "cgate")

    def names(self):
        return sorted(set(self.cells) | set(self.gate_cells))

    def master(self, name):
        return self.layout.components[name][0]

    def label(self, name):
        if name in self.gate_cells:
            return "g%02d" % self.gate_cells[name][0]
        return "c%03d" % self.cells[name][0]

    def group_cell(self, gate, function):
        return self.groups[self.gate_cells[gate][0]].get(function)

    def is_tie(self, name):
        return self.cells[name][1] in TIES

    def tie_need(self):
        """Tie-low and tie-high cells that one cluster of the mix needs."""
        loads = {"lo": 0, "hi": 0}
        for _, cell, count in self.mix:
            for _, level in self.library.tied_inputs(cell):
                loads[level] += count
        return {"tielo": math.ceil(loads["lo"] / TIE_LOADS), "tiehi": math.ceil(loads["hi"] / TIE_LOADS)}

    def centre(self, cluster):
        boxes = [self.layout.box(name, self.library) for name in self.clusters[cluster].values()]
        boxes = [box for box in boxes if box is not None]
        if not boxes:
            return None
        return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)

    def clock_trace(self, instance, pin=CLOCK_PIN):
        """First driver above a clock pin that is no buffer or inverter of
        the tree: the driver, the net at the pin, the driver's net, and
        the fault that stops the trace or None."""
        layout, library = self.layout, self.library
        leaf = net = layout.net_of.get((instance, pin))
        inversions = 0
        if net is None:
            return None, None, None, "%s/%s unconnected" % (instance, pin)
        for _ in range(TRACE_HOPS):
            drivers = layout.drivers(net, library)
            if len(drivers) != 1:
                return None, leaf, net, "net %s has %d drivers" % (net, len(drivers))
            driver = drivers[0]
            master = layout.components[driver[0]][0] if driver[0] != "PIN" else None
            if master is None or not TREE_CELL.match(master):
                if inversions % 2:
                    return driver, leaf, net, "reaches %s through an odd number of inverters (%d)" % (
                        driver[1] if master is None else "%s/%s" % driver, inversions)
                return driver, leaf, net, None
            inversions += bool(INVERTER.match(master))
            net = layout.net_of.get((driver[0], "A"))
            if net is None:
                return None, leaf, None, "%s/A unconnected" % driver[0]
        return None, leaf, net, "no driver within %d tree cells" % TRACE_HOPS

    def driven_by(self, driver, net):
        master = self.master(driver[0])
        if CLOCK_GATE.match(master):
            return "behind %s (%s) through net %s, not a spare gate" % (driver[0], master, net)
        return "net %s driven by %s (%s)" % (net, driver[0], master)

    def gate_clock(self, gate):
        """Clock port and clock net of a spare gate, traced as a flop's,
        or the fault that stops the trace."""
        if gate not in self.gate_clocks:
            driver, net, source, fault = self.clock_trace(gate)
            if fault is None and driver[0] != "PIN":
                fault = "%s/%s reaches %s (%s) through net %s, not a clock port" % (
                    gate, CLOCK_PIN, driver[0], self.master(driver[0]), source)
            elif fault is None and driver[1] not in CLOCK_PORTS:
                fault = "%s/%s reaches port %s, not a clock port" % (gate, CLOCK_PIN, driver[1])
            self.gate_clocks[gate] = (driver[1] if fault is None else None, net, fault)
        return self.gate_clocks[gate]

    def clock_source(self, flop):
        """Clock port, leaf net and spare gate of a spare flop, or the
        fault that stops the trace from the flop to a spare gate's GCLK
        and on from the gate's CLK to a clock port."""
        driver, leaf, source, fault = self.clock_trace(flop)
        if fault is not None:
            return None, leaf, None, fault
        if driver[0] == "PIN":
            return None, leaf, None, "on a running leaf: net %s reaches %s without a spare gate" % (leaf, driver[1])
        if self.gate_cells.get(driver[0], (None, None))[1] != "cgate" or driver[1] != "GCLK":
            return None, leaf, None, self.driven_by(driver, source)
        port, _, fault = self.gate_clock(driver[0])
        if fault is not None:
            return None, leaf, driver[0], "behind %s: %s" % (driver[0], fault)
        return port, leaf, driver[0], None

    def tie_fault(self, name, pin, level):
        """Why a spare input is not on a tie of its own cluster at the
        level it takes, or None."""
        net = self.layout.net_of.get((name, pin))
        if net is None:
            return "%s/%s unconnected" % (name, pin)
        ties, others = self.tie_driver(net)
        if len(ties) != 1 or others:
            return "%s/%s on net %s driven by %s" % (name, pin, net, ", ".join(ties + others) or "nothing")
        if self.cells[ties[0]][0] != self.cells[name][0]:
            return "%s/%s on net %s of %s, another cluster's tie" % (name, pin, net, ties[0])
        if TIES[self.cells[ties[0]][1]][2] != level:
            return "%s/%s on net %s of %s, tie %s wanted" % (name, pin, net, ties[0], level)
        return None

    def tie_driver(self, net):
        """The spare tie that drives a net, with any other drivers."""
        ties, others = [], []
        for instance, pin in self.layout.drivers(net, self.library):
            if instance in self.cells and self.is_tie(instance) and pin == TIES[self.cells[instance][1]][1]:
                ties.append(instance)
            else:
                others.append("%s/%s" % (instance, pin))
        return ties, others


# ======================================================================
# Report
# ======================================================================

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print("%s  %-20s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1

    @staticmethod
    def figure(name, detail):
        print("INFO  %-20s %s" % (name, detail))


def listed(items, limit=3):
    if not items:
        return ""
    return ": " + "; ".join(items[:limit]) + ("; ..." if len(items) > limit else "")


def nearest(centres, point, reach, buckets):
    """Distance from a point to the nearest centre. Centres within reach
    lie in the 3 by 3 buckets around the point, and only points beyond
    reach search every centre."""
    column, row = int(point[0] // reach), int(point[1] // reach)
    best = None
    for x in (column - 1, column, column + 1):
        for y in (row - 1, row, row + 1):
            for index in buckets.get((x, y), ()):
                distance = math.hypot(centres[index][1][0] - point[0], centres[index][1][1] - point[1])
                if best is None or distance < best[0]:
                    best = (distance, centres[index][0])
    if best is not None and best[0] <= reach:
        return best
    return min((math.hypot(centre[0] - point[0], centre[1] - point[1]), cluster)
               for cluster, centre in centres)


def reach_figures(centres, points, reach):
    """Largest and mean distance from each point to its nearest centre,
    and the points beyond reach."""
    if not centres or not points:
        return "no distance"
    buckets = defaultdict(list)
    for index, (_, centre) in enumerate(centres):
        buckets[(int(centre[0] // reach), int(centre[1] // reach))].append(index)
    distances = [nearest(centres, point, reach, buckets)[0] for point in points]
    return ("largest %.1f um, mean %.1f um, %d logic cells beyond %.0f um"
            % (max(distances), sum(distances) / len(distances), sum(1 for distance in distances if distance > reach), reach))


def logic_clock_port(layout, library, flop):
    """Clock port of a design flop, through buffers, inverters and clock
    gates, or None."""
    net = layout.net_of.get((flop, CLOCK_PIN))
    for _ in range(TRACE_HOPS):
        if net is None:
            return None
        drivers = layout.drivers(net, library)
        if len(drivers) != 1:
            return None
        instance, pin = drivers[0]
        if instance == "PIN":
            return pin
        master = layout.components[instance][0]
        if CLOCK_GATE.match(master):
            net = layout.net_of.get((instance, CLOCK_PIN))
        elif TREE_CELL.match(master):
            net = layout.net_of.get((instance, "A"))
        else:
            return None
    return None


def counted(number, noun):
    return "%d %s%s" % (number, noun, "" if number == 1 else "s")


def term_name(term):
    return term[1] if term[0] == "PIN" else "%s/%s" % term


def scan_reach(layout, library):
    """Scan flops reached from every scan_in port through scan data pins,
    buffers, inverters and delay cells."""
    starts = [net for (instance, pin), net in layout.net_of.items()
              if instance == "PIN" and pin.startswith("scan_in")]
    reached, seen, pending = set(), set(), list(starts)
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in layout.nets[net]:
            if instance == "PIN":
                continue
            master = layout.components[instance][0]
            if pin == "SCD" and library.direction(master, "SCD") == "INPUT":
                reached.add(instance)
                pending.extend(layout.net_of.get((instance, output)) for output in library.outputs(master))
            elif pin == "A" and SCAN_HOP.match(master):
                pending.extend(layout.net_of.get((instance, output)) for output in library.outputs(master))
    return starts, reached


# ======================================================================
# Checks
# ======================================================================

def run(args):
    library = Library(args.lef)
    mix = read_mix(args.mix)
    settings = read_settings(args.settings)
    south_strip = args.south_strip
    if south_strip is None:
        if "south_strip" not in settings:
            raise InputError("%s sets no south_strip" % args.settings)
        south_strip = float(settings["south_strip"])
    if not settings.get("spare_gate_flops", "").isdigit() or int(settings["spare_gate_flops"]) < 1:
        raise InputError("%s sets no spare_gate_flops as a count" % args.settings)
    gate_flops = int(settings["spare_gate_flops"])
    layout = Layout(args.def_file)
    unknown = sorted({master for master, _ in layout.components.values()
                      if master not in library.sizes and not MACRO.match(master)})
    if unknown:
        raise InputError("%s uses cells without a size in %s: %s" % (args.def_file, args.lef, ", ".join(unknown[:5])))
    for function, cell, _ in mix:
        if cell not in library.sizes:
            raise InputError("mix cell %s of %s is not in %s" % (cell, function, args.lef))
    pool = Pool(layout, library, mix)
    report = Report()
    changes = Changes(args.changes) if args.changes else None
    used = sorted(changes.instances() & set(pool.names())) if changes else []

    # ==================================================================
    # Clusters
    # ==================================================================

    report.check("spare names", not pool.misnamed,
                 "%d spare cells, %d named outside spare_cNNN_FUNCTION_K of the mix and spare_gNN_FUNCTION_0%s"
                 % (len(pool.names()), len(pool.misnamed), listed(pool.misnamed)))

    need = pool.tie_need()
    wanted = [(function, cell, count) for function, cell, count in mix]
    wanted += [(kind, TIES[kind][0], count) for kind, count in need.items()]
    faults = {}
    top = max(pool.clusters) if pool.clusters else -1
    for cluster in range(top + 1):
        members = pool.clusters.get(cluster, {})
        missing = []
        if not members:
            missing.append("spare_c%03d_* absent" % cluster)
        for function, cell, count in wanted:
            for index in range(count):
                name = members.get((function, index))
                if name is None:
                    missing.append("spare_c%03d_%s_%d missing" % (cluster, function, index))
                elif pool.master(name) != cell:
                    missing.append("%s is %s, not %s" % (name, pool.master(name), cell))
                elif layout.components[name][1] is None:
                    missing.append("%s unplaced" % name)
        for (function, index), name in members.items():
            if function in TIES:
                if pool.master(name) != TIES[function][0]:
                    missing.append("%s is %s, not %s" % (name, pool.master(name), TIES[function][0]))
                continue
            count = next(count for kind, _, count in mix if kind == function)
            if index >= count:
                missing.append("%s beyond the mix's %d" % (name, count))
        if missing:
            faults[cluster] = missing
    complete = [cluster for cluster in range(top + 1) if cluster not in faults]
    problems = [fault for cluster in sorted(faults) for fault in faults[cluster]]
    report.check("cluster complete", bool(pool.clusters) and not faults,
                 "%d of %d clusters complete against %d mix cells, %d tie-low and %d tie-high%s"
                 % (len(complete), top + 1, sum(count for _, _, count in mix), need["tielo"], need["tiehi"],
                    listed(problems) if pool.clusters else ": no instance named spare_*"))

    # ==================================================================
    # Distance from logic cells
    # ==================================================================

    centres = [(cluster, pool.centre(cluster)) for cluster in complete]
    reach = args.distance
    buckets = defaultdict(list)
    for index, (_, centre) in enumerate(centres):
        buckets[(int(centre[0] // reach), int(centre[1] // reach))].append(index)

    logic_area = 0.0
    points = []
    distances, beyond, unplaced = [], [], []
    worst = (0.0, None, None)
    for name, (master, place) in layout.components.items():
        if name in pool.cells or name.startswith("spare_") or FILLER.match(master) or MACRO.match(master):
            continue
        width, height = library.sizes[master]
        logic_area += width * height
        if not centres:
            continue
        if place is None:
            unplaced.append(name)
            continue
        box = layout.box(name, library)
        points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        distance, cluster = nearest(centres, points[-1], reach, buckets)
        distances.append(distance)
        if distance > reach:
            beyond.append((distance, name, cluster))
        if distance >= worst[0]:
            worst = (distance, name, cluster)
    beyond.sort(reverse=True)
    report.check("distance", bool(distances) and not beyond and not unplaced,
                 "largest %.1f um (%s to c%s), mean %.1f um over %d logic cells, limit %.0f um, "
                 "%d beyond%s%s"
                 % (worst[0], worst[1], "%03d" % worst[2] if worst[2] is not None else "---",
                    sum(distances) / len(distances) if distances else 0.0, len(distances), reach, len(beyond),
                    listed(["%s at %.1f um from c%03d" % (name, distance, cluster)
                            for distance, name, cluster in beyond]),
                    ", %d unplaced%s" % (len(unplaced), listed(unplaced)) if unplaced else
                    "" if centres else ": no complete cluster"))

    # ==================================================================
    # Ties
    # ==================================================================

    untied = []
    tied = set()
    for name in sorted(pool.cells):
        if pool.is_tie(name) or name in used:
            continue
        for pin, level in library.tied_inputs(pool.master(name)):
            fault = pool.tie_fault(name, pin, level)
            if fault:
                untied.append(fault)
            else:
                tied.add((name, pin))
    inputs = sum(len(library.tied_inputs(pool.master(name))) for name in pool.cells
                 if not pool.is_tie(name) and name not in used)
    report.check("spare inputs tied", bool(pool.cells) and not untied,
                 "%d of %d spare inputs on a tie of their own cluster, clock pins%s excepted%s"
                 % (len(tied), inputs, " and used spares (%d)" % len(used) if changes else "", listed(untied)))

    overloaded = []
    most = (0, None)
    for name in sorted(pool.cells):
        if not pool.is_tie(name):
            continue
        net = layout.net_of.get((name, TIES[pool.cells[name][1]][1]))
        if net is None:
            continue
        loads = [term for term in layout.nets[net] if term != (name, TIES[pool.cells[name][1]][1])]
        if len(loads) > most[0]:
            most = (len(loads), net)
        if len(loads) > TIE_LOADS:
            overloaded.append("net %s of %s has %d loads" % (net, name, len(loads)))
        strangers = [instance for instance, pin in loads
                     if (instance not in pool.cells or pool.cells[instance][0] != pool.cells[name][0])
                     and not (changes and changes.pins.get((instance, pin), (None,))[0] == net)]
        if strangers:
            overloaded.append("net %s of %s loads %s outside its cluster" % (net, name, strangers[0]))
    report.check("tie loads", bool(pool.cells) and not overloaded,
                 "most %d loads on a tie net (%s), limit %d%s"
                 % (most[0], most[1], TIE_LOADS, listed(overloaded)))

    # ==================================================================
    # Outputs
    # ==================================================================

    loaded = []
    outputs = 0
    for name in sorted(pool.cells):
        if pool.is_tie(name) or name in used:
            continue
        for pin in library.outputs(pool.master(name)):
            outputs += 1
            net = layout.net_of.get((name, pin))
            if net is None:
                continue
            loads = [term for term in layout.nets[net] if term != (name, pin)]
            if loads:
                loaded.append("%s/%s drives net %s to %s/%s" % (name, pin, net, loads[0][0], loads[0][1]))
    report.check("spare outputs open", bool(pool.cells) and not loaded,
                 "%d spare outputs, %d loaded%s%s" % (outputs, len(loaded),
                                                       ", used spares (%d) excepted" % len(used) if changes else "",
                                                       listed(loaded)))

    # ==================================================================
    # Clocks
    # ==================================================================

    south = layout.core_bottom / layout.units + south_strip
    flops = sorted(name for name in pool.cells if library.direction(pool.master(name), CLOCK_PIN) == "INPUT")
    clock_faults, leaves = [], defaultdict(list)
    by_port = defaultdict(int)
    gates_of_port = defaultdict(set)
    served = defaultdict(list)
    spare_ports = defaultdict(list)
    cfg_clusters = set()
    for flop in flops:
        port, leaf, gate, fault = pool.clock_source(flop)
        if gate is not None:
            served[gate].append(flop)
        centre = pool.centre(pool.cells[flop][0])
        # The first flop of a cluster is on cfg_clk in the south strip
        # and on clk elsewhere. The others may take either clock, so
        # that each clock's flops have spares within reach.
        if pool.cells[flop][2] > 0:
            expected = CLOCK_PORTS
        elif centre is not None and centre[1] < south:
            expected = ("cfg_clk",)
        else:
            expected = ("clk",)
        if fault is None and port == "cfg_clk":
            cfg_clusters.add(pool.cells[flop][0])
        if fault is None and port not in expected:
            fault = "on %s through net %s, %s wanted" % (port, leaf, " or ".join(expected))
        if fault is None:
            spare_ports[port].append(pool.cells[flop][0])
        if fault is None:
            by_port[port] += 1
            gates_of_port[port].add(gate)
            leaves[leaf].append(flop)
        else:
            clock_faults.append("%s %s" % (flop, fault))
    report.check("spare flop clocks", bool(flops) and not clock_faults,
                 "%d of %d spare flops behind a spare gate on their clock (%s)%s"
                 % (len(flops) - len(clock_faults), len(flops),
                    ", ".join("%s %s behind %s" % (port, counted(by_port[port], "flop"),
                                                    counted(len(gates_of_port[port]), "gate"))
                              for port in CLOCK_PORTS), listed(clock_faults)))

    # Every flop of the design lies within the distance of a complete
    # cluster with a spare flop of its own clock.
    far_flops, worst_flop = [], defaultdict(lambda: (0.0, None))
    port_centres = {port: [(cluster, pool.centre(cluster)) for cluster in sorted(set(spare_ports[port]) & set(complete))]
                    for port in CLOCK_PORTS}
    for name, (master, _) in layout.components.items():
        if name in pool.cells or library.direction(master, CLOCK_PIN) != "INPUT" or not FLOP.match(master):
            continue
        port = logic_clock_port(layout, library, name)
        if port not in CLOCK_PORTS:
            far_flops.append("%s reaches no clock port" % name)
            continue
        box = layout.box(name, library)
        point = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        candidates = port_centres[port]
        if not candidates:
            far_flops.append("%s on %s, no spare flop of that clock" % (name, port))
            continue
        distance, cluster = min((math.hypot(centre[0] - point[0], centre[1] - point[1]), cluster)
                                for cluster, centre in candidates)
        if distance > worst_flop[port][0]:
            worst_flop[port] = (distance, name)
        if distance > args.distance:
            far_flops.append("%s on %s, %.1f um from spare_c%03d" % (name, port, distance, cluster))
    report.check("spare flops by clock", not far_flops,
                 "largest distance to a spare flop of the same clock %s, limit %.0f um%s"
                 % (", ".join("%s %.1f um (%s)" % (port, worst_flop[port][0], worst_flop[port][1])
                              for port in CLOCK_PORTS), args.distance, listed(far_flops)))

    crowded = []
    most = (0, None)
    for leaf in sorted(leaves):
        sinks = len(layout.nets[leaf]) - 1
        if sinks > most[0]:
            most = (sinks, leaf)
        if sinks > LEAF_SINKS:
            crowded.append("leaf %s has %d sinks (%s)" % (leaf, sinks, leaves[leaf][0]))
    report.check("clock leaf sinks", bool(leaves) and not crowded,
                 "%d leaves with spare flops, most %d sinks (%s), limit %d%s"
                 % (len(leaves), most[0], most[1], LEAF_SINKS, listed(crowded)))

    # ==================================================================
    # Spare clock gates
    # ==================================================================

    # Gate groups
    group_faults = []
    groups = max(pool.groups) + 1 if pool.groups else 0
    for group in range(groups):
        members = pool.groups.get(group, {})
        for function in ("cgate", "tielo", "tiehi"):
            if function not in members:
                group_faults.append("spare_g%02d_%s_0 missing" % (group, function))
        for function, name in sorted(members.items()):
            if pool.master(name) != GATE_CELLS[function]:
                group_faults.append("%s is %s, not %s" % (name, pool.master(name), GATE_CELLS[function]))
            elif layout.components[name][1] is None:
                group_faults.append("%s unplaced" % name)
    report.check("spare gate groups", bool(pool.groups) and not group_faults,
                 "%s of a clock gate, a tie-low and a tie-high, %s%s"
                 % (counted(groups, "gate group"),
                    counted(sum("sebuf" in members for members in pool.groups.values()), "scan enable buffer"),
                    listed(group_faults) if pool.groups else ": no instance named spare_gNN_*"))

    # A gate is opened only by a listed move of GATE onto its own
    # group's tie-high net.
    opened, shut, enable_faults = [], [], []
    for gate in pool.gates:
        low, high = pool.group_cell(gate, "tielo"), pool.group_cell(gate, "tiehi")
        net = layout.net_of.get((gate, "GATE"))
        change = changes.pins.get((gate, "GATE")) if changes else None
        if net is None:
            enable_faults.append("%s/GATE unconnected" % gate)
            continue
        drivers = layout.drivers(net, library)
        others = ["%s/%s" % term for term in layout.nets[net] if term not in drivers and term != (gate, "GATE")]
        if change is not None and change[0] == net and drivers != [(high, "L_HI")]:
            enable_faults.append("%s/GATE moved onto net %s (driven by %s) by line %d of %s, "
                                 "but only its own tie-high net %s opens it"
                                 % (gate, net, ", ".join(term_name(term) for term in drivers) or "nothing",
                                    change[1], changes.path, "spare_g%02d_hi_0" % pool.gate_cells[gate][0]))
        elif drivers == [(low, "L_LO")] and low is not None:
            if others:
                enable_faults.append("%s/GATE on tie-low net %s, which also loads %s" % (gate, net, others[0]))
            else:
                shut.append(gate)
        elif drivers == [(high, "L_HI")] and high is not None:
            if change is None or change[0] != net:
                enable_faults.append("%s/GATE on its tie-high net %s, %s" % (
                    gate, net, "not in the change list" if changes else "with no change list that opens it"))
            else:
                opened.append(gate)
        else:
            enable_faults.append("%s/GATE on net %s driven by %s, not its own tie-low %s"
                                 % (gate, net, ", ".join(term_name(term) for term in drivers) or "nothing", low))
    for flop in used:
        gate = pool.clock_source(flop)[2] if flop in pool.cells else None
        if gate is not None and gate not in opened:
            enable_faults.append("%s used behind %s, which the change list leaves shut" % (flop, gate))
    report.check("spare gate enables", bool(pool.gates) and not enable_faults,
                 "%d of %d spare gates shut by their own tie-low%s%s"
                 % (len(shut), len(pool.gates),
                    ", %d opened onto their own tie-high by the change list" % len(opened) if changes else "",
                    listed(enable_faults)))

    # Test enables
    test_faults, test_nets, most_buffers, tested = [], set(), 0, 0
    for gate in pool.gates:
        net = layout.net_of.get((gate, "SCE"))
        test_nets.add(net)
        for buffers in range(TRACE_HOPS):
            if net is None:
                test_faults.append("%s/SCE unconnected on the way to %s" % (gate, SCAN_ENABLE))
                break
            drivers = layout.drivers(net, library)
            if len(drivers) != 1:
                test_faults.append("%s/SCE: net %s has %d drivers" % (gate, net, len(drivers)))
                break
            instance, pin = drivers[0]
            if instance == "PIN":
                if pin != SCAN_ENABLE:
                    test_faults.append("%s/SCE reaches port %s" % (gate, pin))
                else:
                    tested += 1
                    most_buffers = max(most_buffers, buffers)
                break
            if not BUFFER.match(pool.master(instance)):
                test_faults.append("%s/SCE: net %s driven by %s (%s)" % (gate, net, instance, pool.master(instance)))
                break
            net = layout.net_of.get((instance, "A"))
        else:
            test_faults.append("%s/SCE reaches no port within %d buffers" % (gate, TRACE_HOPS))
    report.check("spare gate test", bool(pool.gates) and not test_faults,
                 "%d of %d spare gates with SCE on %s, %s, at most %s on the way%s"
                 % (tested, len(pool.gates), SCAN_ENABLE, counted(len(test_nets - {None}), "SCE net"),
                    counted(most_buffers, "buffer"), listed(test_faults)))

    # Open tie-high nets
    high_faults, open_nets, carrying = [], 0, 0
    for group in range(groups):
        high = pool.groups.get(group, {}).get("tiehi")
        if high is None:
            continue
        net = layout.net_of.get((high, "L_HI"))
        if net is None:
            high_faults.append("%s/L_HI on no net" % high)
            continue
        gate = pool.groups[group].get("cgate")
        loads = [term for term in layout.nets[net] if term != (high, "L_HI")]
        strangers = [term for term in loads if not (term == (gate, "GATE") and gate in opened)]
        high_faults += ["net %s of %s loads %s" % (net, high, term_name(term)) for term in strangers]
        open_nets += not loads
        carrying += bool(loads) and not strangers
    report.check("spare gate tie-high", bool(pool.gates) and not high_faults,
                 "%d of %d tie-high nets of spare gate groups without loads%s%s"
                 % (open_nets, len([group for group in pool.groups.values() if "tiehi" in group]),
                    ", %d carrying their opened gate" % carrying if changes else "",
                    listed(high_faults)))

    # Flops of each gate
    counts = {gate: len(served.get(gate, ())) for gate in pool.gates}
    load_faults = ["%s serves %d flops" % (gate, counts[gate]) for gate in pool.gates if counts[gate] > gate_flops]
    load_faults += ["%s serves no flop" % gate for gate in pool.gates if counts[gate] == 0]
    gate_ports = defaultdict(int)
    for gate in pool.gates:
        gate_ports[pool.gate_clock(gate)[0] or "no clock"] += 1
    port_order = list(CLOCK_PORTS) + ([] if "no clock" not in gate_ports else ["no clock"])
    most = max(pool.gates, key=lambda gate: (counts[gate], gate)) if pool.gates else None
    fewest = min(pool.gates, key=lambda gate: (counts[gate], gate)) if pool.gates else None
    report.check("flops per spare gate", bool(pool.gates) and not load_faults,
                 "gates %s; most %d flops (%s), fewest %d (%s), limit %d%s"
                 % (", ".join("%s %d" % (port, gate_ports[port]) for port in port_order),
                    counts.get(most, 0), most, counts.get(fewest, 0), fewest, gate_flops, listed(load_faults)))

    # ==================================================================
    # Scan
    # ==================================================================

    starts, reached = scan_reach(layout, library)
    stitched = []
    for flop in flops:
        if flop in used:
            continue
        master = pool.master(flop)
        for pin in ("SCD", "SCE"):
            if library.direction(master, pin) == "INPUT" and (flop, pin) not in tied:
                stitched.append("%s/%s not on its cluster's tie (net %s)" % (flop, pin, layout.net_of.get((flop, pin))))
        for pin in library.outputs(master):
            net = layout.net_of.get((flop, pin))
            if net is not None and len(layout.nets[net]) > 1:
                stitched.append("%s/%s loaded through net %s" % (flop, pin, net))
        if flop in reached:
            stitched.append("%s on a scan path from a scan_in port" % flop)
    report.check("spare flops off scan", bool(starts) and bool(flops) and not stitched,
                 "%d spare flops%s, %d scan_in ports traced, %d scan flops reached%s"
                 % (len(flops), ", %d used and excepted" % len(set(flops) & set(used)) if changes else "",
                    len(starts), len(reached),
                    listed(stitched) if starts else ": no net on a scan_in port"))

    # ==================================================================
    # Hand-off file
    # ==================================================================

    handed = read_list(args.list)
    names = set(pool.names())
    differences = ["%s not in the list" % name for name in sorted(names - set(handed))]
    differences += ["%s listed but not in the DEF" % name for name in sorted(set(handed) - names)]
    differences += ["%s listed as %s, placed as %s" % (name, handed[name], pool.master(name))
                    for name in sorted(set(handed) & names) if handed[name] != pool.master(name)]
    report.check("hand-off count", bool(pool.cells) and not differences,
                 "%d spare cells in the DEF, %d in %s%s" % (len(names), len(handed), args.list,
                                                             listed(differences)))

    # ==================================================================
    # Change list
    # ==================================================================

    if changes:
        mismatches = ["new net %s not in the DEF" % net for net in changes.nets if net not in layout.nets]
        matched = 0
        for (instance, pin), (net, number) in sorted(changes.pins.items(), key=lambda item: item[1][1]):
            actual = layout.net_of.get((instance, pin))
            if instance not in layout.components:
                mismatches.append("line %d: %s is no component" % (number, instance))
            elif actual != net:
                mismatches.append("line %d: %s/%s on %s, listed on %s" % (number, instance, pin, actual or "no net", net))
            else:
                matched += 1
        report.check("change list", not mismatches,
                     "%s: %d of %d pins on their listed nets, new nets %d, used spares %d%s"
                     % (changes.path, matched, len(changes.pins), len(changes.nets), len(used), listed(mismatches)))

        # Every spare pin off its tie or driving a load is listed.
        changed, unlisted = 0, []
        for name in sorted(pool.cells):
            if pool.is_tie(name):
                continue
            pins = [(pin, layout.net_of.get((name, pin))) for pin, level in library.tied_inputs(pool.master(name))
                    if pool.tie_fault(name, pin, level)]
            pins += [(pin, layout.net_of[(name, pin)]) for pin in library.outputs(pool.master(name))
                     if len(layout.nets.get(layout.net_of.get((name, pin)), ())) > 1]
            changed += len(pins)
            unlisted += ["%s/%s on net %s not in the change list" % (name, pin, net or "none")
                         for pin, net in pins if (name, pin) not in changes.pins]
        for gate in pool.gates:
            net = layout.net_of.get((gate, "GATE"))
            if layout.drivers(net, library) == [(pool.group_cell(gate, "tielo"), "L_LO")]:
                continue
            changed += 1
            if (gate, "GATE") not in changes.pins:
                unlisted.append("%s/GATE on net %s not in the change list" % (gate, net or "none"))
        report.check("spare changes listed", not unlisted,
                     "%d spare pins off their ties or driving loads, %d of them listed%s"
                     % (changed, changed - len(unlisted), listed(unlisted)))

        for name in used:
            report.figure("used spare", "%s (%s, %s): %s"
                          % (name, pool.master(name), pool.label(name),
                             ", ".join("%s %s" % term for term in changes.pins_of(name))))

    # ==================================================================
    # Figures
    # ==================================================================

    spare_area = sum(library.sizes[pool.master(name)][0] * library.sizes[pool.master(name)][1]
                     for name in pool.names())
    south_clusters = [cluster for cluster, centre in centres if centre[1] < south]
    report.figure("clusters", "%d, %d complete, %d in the south strip, %d with a flop on cfg_clk"
                  % (top + 1, len(complete), len(south_clusters), len(cfg_clusters)))
    report.figure("spare cells", "%d, %d of them in %d gate groups, %.1f um2, %.2f%% of %.1f um2 "
                  "of standard cells without fill"
                  % (len(pool.names()), len(pool.gate_cells), groups, spare_area, 100.0 * spare_area / (spare_area + logic_area)
                     if spare_area + logic_area else 0.0, spare_area + logic_area))
    report.figure("distance", "largest %.1f um, mean %.1f um"
                  % (worst[0], sum(distances) / len(distances) if distances else 0.0))

    # Distance to what is left of the pool, after the used spares
    if changes:
        spent = {pool.cells[name][0] for name in used if name in pool.cells}
        untouched = [(cluster, centre) for cluster, centre in centres if cluster not in spent]
        report.figure("remaining pool", "%d of %d complete clusters with no used cell, %s"
                      % (len(untouched), len(centres), reach_figures(untouched, points, reach)))
        for function in sorted({pool.cells[name][1] for name in used if name in pool.cells}):
            holding = [(cluster, centre) for cluster, centre in centres
                       if any(kind == function and name not in used
                              for (kind, _), name in pool.clusters[cluster].items())]
            report.figure("remaining " + function, "%d clusters with an unused %s, %s"
                          % (len(holding), function, reach_figures(holding, points, reach)))

    print("%d failed" % report.failures)
    return 1 if report.failures else 0


def arguments(argv=None):
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lef")
    parser = argparse.ArgumentParser(description="Check the spare cell pool of a routed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--list", required=True, help="hand-off file of the spare cells")
    parser.add_argument("--changes", default=None, help="change list of a metal-only ECO; its spares are used")
    parser.add_argument("--distance", type=float, default=150.0, help="largest distance to a cluster, um")
    parser.add_argument("--mix", default="flow/spare_mix.txt")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--south-strip", type=float, default=None, help="um above the core bottom")
    parser.add_argument("--lef", default=os.path.join(platform, "sg13g2_stdcell.lef"))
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
