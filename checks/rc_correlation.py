#!/usr/bin/env python3
# ----------------------------------------------------------------------
# rc_correlation.py    Net-by-net correlation of two SPEF files
# ----------------------------------------------------------------------

import argparse
import collections
import json
import math
import sys

UNIT_SCALE = {
    "C": {"PF": 1.0, "FF": 1e-3, "NF": 1e3},
    "R": {"OHM": 1.0, "KOHM": 1e3},
}
PERCENTILES  = (5, 25, 50, 75, 95)
LENGTH_EDGES = (20.0, 100.0, 300.0, 1000.0)
LEAST_CAP_PF = 1e-4
LEAST_DELAY  = 0.5


class SpefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ======================================================================
# SPEF reader
# ======================================================================

class Net:
    __slots__ = ("total", "ground", "coupling", "resistance", "delays", "loops")

    def __init__(self, total):
        self.total = total
        self.ground = 0.0
        self.coupling = 0.0
        self.resistance = 0.0
        self.delays = {}
        self.loops = 0


def elmore(driver, sinks, node_caps, resistors):
    """Elmore delay in ps from the driver to each sink over a spanning tree
    of the resistors. Resistors that close a loop are left out and counted."""
    links = collections.defaultdict(list)
    for first, second, ohms in resistors:
        links[first].append((second, ohms))
        links[second].append((first, ohms))
    parent = {driver: (None, 0.0)}
    order = [driver]
    loops = 0
    for node in order:
        for other, ohms in links[node]:
            if other in parent:
                if parent[node][0] != other:
                    loops += 1
                continue
            parent[other] = (node, ohms)
            order.append(other)
    downstream = {node: node_caps.get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        downstream[parent[node][0]] += downstream[node]
    delay = {driver: 0.0}
    for node in order[1:]:
        above, ohms = parent[node]
        delay[node] = delay[above] + ohms * downstream[node]
    found = {sink: delay[sink] for sink in sinks if sink in delay}
    return found, loops // 2


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.names = {}
        self.nets = {}
        self.c_scale = None
        self.r_scale = None
        self.delimiter = ":"
        self.read()

    def fail(self, number, text):
        raise SpefError("%s:%d: %s" % (self.path, number, text))

    def resolve(self, token):
        """Real name of a net, port or instance pin."""
        if token.startswith("*"):
            head, mark, pin = token.partition(self.delimiter)
            name = self.names.get(head[1:])
            if name is None:
                return token
            return plain(name + mark + pin)
        return plain(token)

    def read(self):
        try:
            source = open(self.path, errors="replace")
        except OSError as error:
            raise SpefError("cannot read %s: %s" % (self.path, error.strerror))
        with source:
            self.parse(source)
        if not self.nets:
            raise SpefError("%s holds no net (no *D_NET section)" % self.path)

    def parse(self, source):
        section = "header"
        net = None
        number = 0
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]

            # header
            if number == 1 or section == "header" and not self.header:
                if key != "*SPEF":
                    self.fail(number, "no *SPEF line, so this is no SPEF file")
                self.header["SPEF"] = " ".join(words[1:])
                continue
            if key == "*NAME_MAP":
                section = "names"
                continue
            if key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = "ports"
                continue
            if key == "*D_NET":
                if net is not None:
                    self.fail(number, "*D_NET before the *END of the last net")
                if self.c_scale is None or self.r_scale is None:
                    self.fail(number, "net before the *C_UNIT and *R_UNIT lines")
                if len(words) != 3:
                    self.fail(number, "unparsed *D_NET line")
                name = self.resolve(words[1])
                try:
                    net = Net(float(words[2]) * self.c_scale)
                except ValueError:
                    self.fail(number, "unparsed *D_NET capacitance")
                net_id = words[1]
                node_caps = {}
                resistors = []
                driver = None
                sinks = []
                section = "conn"
                continue
            if section == "header":
                self.header_line(number, words)
                continue
            if section == "names":
                if len(words) != 2 or not key.startswith("*"):
                    self.fail(number, "unparsed name map line")
                self.names[key[1:]] = words[1]
                continue
            if section == "ports":
                continue
            if net is None:
                self.fail(number, "line outside a net")

            # one net
            if key == "*CONN":
                section = "conn"
            elif key == "*CAP":
                section = "cap"
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                if driver is not None and resistors:
                    found, net.loops = elmore(driver, sinks, node_caps, resistors)
                    net.delays = {self.resolve(sink): value for sink, value in found.items()}
                self.nets[name] = net
                net = None
                section = "between"
            elif section == "conn":
                if key not in ("*I", "*P") or len(words) < 3:
                    self.fail(number, "unparsed connection line")
                direction = words[2]
                drives = direction == "O" if key == "*I" else direction == "I"
                if drives and driver is None:
                    driver = words[1]
                elif direction in ("I", "O", "B"):
                    sinks.append(words[1])
            elif section == "cap":
                try:
                    if len(words) == 3:
                        value = float(words[2]) * self.c_scale
                        net.ground += value
                        node_caps[words[1]] = node_caps.get(words[1], 0.0) + value
                    elif len(words) == 4:
                        value = float(words[3]) * self.c_scale
                        net.coupling += value
                        own = words[1]
                        if not own.startswith(net_id + self.delimiter) and words[2].startswith(net_id + self.delimiter):
                            own = words[2]
                        node_caps[own] = node_caps.get(own, 0.0) + value
                    else:
                        self.fail(number, "unparsed capacitance line")
                except ValueError:
                    self.fail(number, "unparsed capacitance value")
            elif section == "res":
                if len(words) != 4:
                    self.fail(number, "unparsed resistance line")
                try:
                    ohms = float(words[3]) * self.r_scale
                except ValueError:
                    self.fail(number, "unparsed resistance value")
                net.resistance += ohms
                resistors.append((words[1], words[2], ohms))
            else:
                self.fail(number, "unparsed line")
        if net is not None:
            self.fail(number, "file ends inside a net, with no *END")

    def header_line(self, number, words):
        key = words[0]
        self.header[key[1:]] = " ".join(words[1:])
        if key in ("*C_UNIT", "*R_UNIT"):
            kind = key[1]
            if len(words) != 3 or words[2].upper() not in UNIT_SCALE[kind]:
                self.fail(number, "unparsed unit line")
            scale = float(words[1]) * UNIT_SCALE[kind][words[2].upper()]
            if kind == "C":
                self.c_scale = scale
            else:
                self.r_scale = scale
        elif key == "*DELIMITER":
            self.delimiter = words[1]


# ======================================================================
# Routed lengths and clock nets from the DEF
# ======================================================================

def read_def(path):
    """Routed length in um, the layer that holds most of it, and the clock
    nets, from the NETS section."""
    try:
        source = open(path, errors="replace")
    except OSError as error:
        raise SpefError("cannot read %s: %s" % (path, error.strerror))
    lengths, layers, clocks = {}, {}, set()
    units = 1000.0
    inside = False
    name = None
    with source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "UNITS" and len(words) >= 4:
                    units = float(words[3])
                elif words[0] == "NETS":
                    inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                break
            if words[0] == "-":
                name = plain(words[1])
                layers[name] = collections.Counter()
                routing = False
            if name is None:
                continue
            for at, word in enumerate(words[:-1]):
                if word == "USE" and words[at + 1] == "CLOCK":
                    clocks.add(name)
            found, routing = wire_length(words, routing)
            layers[name].update(found)
            if words[-1] == ";":
                name = None
    if not layers:
        raise SpefError("%s has no NETS section" % path)
    main = {}
    for name, found in layers.items():
        lengths[name] = sum(found.values()) / units
        main[name] = found.most_common(1)[0][0] if found else None
    return lengths, main, clocks


def wire_length(words, routing):
    """Manhattan length by layer of the points on one line of a net's
    wiring, and whether wiring goes on to the next line."""
    lengths = collections.Counter()
    layer = None
    last = None
    position = 0
    while position < len(words):
        word = words[position]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            routing = True
            last = None
            layer = words[position + 1] if position + 1 < len(words) else None
        elif word == "+":
            routing = False
        elif word in ("RECT", "VIRTUAL"):
            position = words.index(")", position) + 1
            continue
        elif word == "(":
            close = words.index(")", position)
            if routing:
                x, y = words[position + 1], words[position + 2]
                if last is None and "*" in (x, y):
                    raise SpefError("routed point without a previous point: %s" % " ".join(words))
                point = (float(x) if x != "*" else last[0], float(y) if y != "*" else last[1])
                if last is not None:
                    lengths[layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
            position = close + 1
            continue
        position += 1
    return lengths, routing


# ======================================================================
# Statistics
# ======================================================================

def percentile(ordered, share):
    if not ordered:
        return float("nan")
    place = (len(ordered) - 1) * share / 100.0
    low = int(math.floor(place))
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (place - low)


def summary(pairs):
    """pairs: (estimate, reference). Ratio is reference over estimate."""
    pairs = [(estimate, reference) for estimate, reference in pairs if estimate > 0 and reference > 0]
    if not pairs:
        return None
    ratios = sorted(reference / estimate for estimate, reference in pairs)
    total_estimate = sum(estimate for estimate, _ in pairs)
    total_reference = sum(reference for _, reference in pairs)
    squares = sum(estimate * estimate for estimate, _ in pairs)
    products = sum(estimate * reference for estimate, reference in pairs)
    row = {"nets": len(pairs),
           "estimate": total_estimate,
           "reference": total_reference,
           "weighted": total_reference / total_estimate,
           "least_squares": products / squares}
    for share in PERCENTILES:
        row["p%d" % share] = percentile(ratios, share)
    return row


CLASS_ORDER = (["under %g um" % LENGTH_EDGES[0]]
               + ["%g to %g um" % pair for pair in zip(LENGTH_EDGES, LENGTH_EDGES[1:])]
               + ["%g um and over" % LENGTH_EDGES[-1]])


def length_class(length):
    for edge, label in zip(LENGTH_EDGES, CLASS_ORDER):
        if length < edge:
            return label
    return CLASS_ORDER[-1]


def print_table(title, rows, unit):
    print(title)
    print()
    head = "%-22s %7s %12s %12s %7s %7s %7s %7s %7s %7s %7s" % (
        "nets", "count", "est " + unit, "ref " + unit, "sum", "lsq", "p5", "p25", "p50", "p75", "p95")
    print(head)
    print("-" * len(head))
    for label, row in rows:
        if row is None:
            print("%-22s %7d" % (label, 0))
            continue
        print("%-22s %7d %12.3f %12.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" % (
            label, row["nets"], row["estimate"], row["reference"], row["weighted"], row["least_squares"],
            row["p5"], row["p25"], row["p50"], row["p75"], row["p95"]))
    print()


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate", help="SPEF to be scaled (the flow's)")
    parser.add_argument("reference", help="SPEF that it must match (sign-off's)")
    parser.add_argument("--def", dest="def_file", help="routed DEF, for lengths and clock nets")
    parser.add_argument("--max-unmatched", type=float, default=0.5,
                        help="largest share in percent of either file's nets that may lack a partner")
    parser.add_argument("--json", help="figures written here too")
    parser.add_argument("--worst", type=int, default=10, help="nets listed with the largest difference")
    args = parser.parse_args()

    try:
        estimate = Spef(args.estimate)
        reference = Spef(args.reference)
        lengths, main_layer, clocks = read_def(args.def_file) if args.def_file else ({}, {}, set())
    except SpefError as error:
        print("FAIL  %s" % error)
        sys.exit(1)

    # matching
    common = sorted(set(estimate.nets) & set(reference.nets))
    alone = {"estimate": sorted(set(estimate.nets) - set(reference.nets)),
             "reference": sorted(set(reference.nets) - set(estimate.nets))}
    print("Estimate   %s (%d nets, C_UNIT %s, %s)" % (args.estimate, len(estimate.nets),
          estimate.header.get("C_UNIT"), estimate.header.get("PROGRAM", "no program")))
    print("Reference  %s (%d nets, C_UNIT %s, %s)" % (args.reference, len(reference.nets),
          reference.header.get("C_UNIT"), reference.header.get("PROGRAM", "no program")))
    for side, spef in (("Estimate", estimate), ("Reference", reference)):
        looped = sum(1 for net in spef.nets.values() if net.loops)
        if looped:
            print("%-9s  %d nets with resistor loops, cut to a tree for the Elmore delay" % (side, looped))
    print("Ratios are reference over estimate. sum is the ratio of the totals,")
    print("lsq the least-squares scale through zero, pN the percentiles.")
    print()
    failures = []
    for side, names in alone.items():
        count = len((estimate if side == "estimate" else reference).nets)
        share = 100.0 * len(names) / count
        print("%-9s  %d nets without a partner (%.2f%%)%s" % (side, len(names), share,
              ": " + " ".join(names[:5]) if names else ""))
        if share > args.max_unmatched:
            failures.append("%.2f%% of the %s's nets have no partner, over %.2f%%"
                            % (share, side, args.max_unmatched))
    if not common:
        failures.append("no net is in both files")
    if args.def_file:
        missing = [name for name in common if name not in lengths]
        if len(missing) > len(common) * args.max_unmatched / 100.0:
            failures.append("%d matched nets are not in the DEF" % len(missing))
    print()
    if failures:
        for failure in failures:
            print("FAIL  %s" % failure)
        sys.exit(1)

    # grouping
    def group_of(name):
        if name in clocks:
            return "clock"
        if name not in lengths:
            return "no length"
        return length_class(lengths[name])

    groups = collections.defaultdict(list)
    for name in common:
        groups[group_of(name)].append(name)
    labels = CLASS_ORDER + ["clock", "no length"]
    signal = [name for name in common if name not in clocks]

    def table(field, names, scale=1.0):
        return summary((getattr(estimate.nets[name], field) * scale, getattr(reference.nets[name], field) * scale)
                       for name in names)

    figures = {"estimate": args.estimate, "reference": args.reference,
               "estimate_c_unit": estimate.header.get("C_UNIT"),
               "reference_c_unit": reference.header.get("C_UNIT"),
               "matched": len(common)}

    def capacitance(names):
        return summary((estimate.nets[name].total, reference.nets[name].total) for name in names
                       if min(estimate.nets[name].total, reference.nets[name].total) >= LEAST_CAP_PF)

    rows = [("all", capacitance(common)), ("signal", capacitance(signal))]
    rows += [(label, capacitance(groups[label])) for label in labels if groups[label]]
    print_table("Total capacitance per net (pF), nets of at least %.1f fF in both files" % (LEAST_CAP_PF * 1e3),
                rows, "pF")
    figures["total_capacitance"] = dict(rows)

    by_layer = collections.defaultdict(list)
    for name in signal:
        if main_layer.get(name) and lengths[name] >= LENGTH_EDGES[1]:
            by_layer[main_layer[name]].append(name)
    rows = [(layer, capacitance(names)) for layer, names in sorted(by_layer.items())]
    if rows:
        print_table("Total capacitance of signal nets of %g um and over, by the layer with most of their length"
                    % LENGTH_EDGES[1], rows, "pF")
        figures["capacitance_by_layer"] = dict(rows)

    split = []
    for field in ("ground", "coupling"):
        split.append((field, sum(getattr(estimate.nets[name], field) for name in common),
                      sum(getattr(reference.nets[name], field) for name in common)))
    print("Ground and coupling capacitance over all matched nets (pF)")
    print()
    for field, mine, theirs in split:
        print("%-10s estimate %10.3f  reference %10.3f  ratio %.3f" % (field, mine, theirs,
              theirs / mine if mine else float("nan")))
    print()
    figures["split"] = {field: [mine, theirs] for field, mine, theirs in split}

    rows = [("all", table("resistance", common, 1e-3)), ("signal", table("resistance", signal, 1e-3))]
    rows += [(label, table("resistance", groups[label], 1e-3)) for label in labels if groups[label]]
    print_table("Total resistance per net (kohm)", rows, "kohm")
    figures["resistance"] = dict(rows)

    # worst sink
    def worst_sink(name):
        theirs = reference.nets[name].delays
        mine = estimate.nets[name].delays
        if not theirs:
            return None
        sink = max(theirs, key=theirs.get)
        if sink not in mine:
            return None
        return mine[sink], theirs[sink]

    delay_groups = collections.defaultdict(list)
    for name in common:
        pair = worst_sink(name)
        if pair is not None and min(pair) >= LEAST_DELAY:
            delay_groups[group_of(name)].append(pair)
            delay_groups["all"].append(pair)
            if name not in clocks:
                delay_groups["signal"].append(pair)
    rows = [(label, summary(delay_groups[label])) for label in ["all", "signal"] + labels if delay_groups[label]]
    print_table("Elmore delay to the reference's worst sink (ps), nets of at least %.1f ps in both" % LEAST_DELAY,
                rows, "ps")
    figures["elmore"] = dict(rows)

    # largest differences
    print("Nets with the largest difference in total capacitance")
    print()
    print("%-50s %9s %9s %9s %7s" % ("net", "length um", "est pF", "ref pF", "ratio"))
    ordered = sorted(common, key=lambda name: -abs(reference.nets[name].total - estimate.nets[name].total))
    for name in ordered[:args.worst]:
        mine, theirs = estimate.nets[name].total, reference.nets[name].total
        print("%-50s %9.1f %9.5f %9.5f %7.3f" % (name[:50], lengths.get(name, float("nan")), mine, theirs,
              theirs / mine if mine else float("nan")))
    print()

    # best fit
    signal_row = capacitance(signal)
    print("Scale that best fits the signal nets' capacitance: %.3f of the estimate as read,"
          % signal_row["weighted"])
    print("least squares %.3f, median %.3f." % (signal_row["least_squares"], signal_row["p50"]))
    unit = estimate.header["C_UNIT"].split()
    if unit[1].upper() == "PF":
        c_unit = float(unit[0])
        print("On the estimate's own extraction, whose C_UNIT is %g: %.3f, least squares %.3f, median %.3f."
              % (c_unit, signal_row["weighted"] * c_unit, signal_row["least_squares"] * c_unit,
                 signal_row["p50"] * c_unit))
        figures["best_scale_raw"] = signal_row["weighted"] * c_unit
    figures["best_scale_as_read"] = signal_row["weighted"]
    if args.json:
        with open(args.json, "w") as target:
            json.dump(figures, target, indent=1, sort_keys=True)
    print("PASS  %d nets matched" % len(common))


if __name__ == "__main__":
    main()
