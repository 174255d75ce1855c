#!/usr/bin/env python3
# ----------------------------------------------------------------------
# area_breakdown.py    Logic cells of a flat netlist by unit and register group
# ----------------------------------------------------------------------
#
# Registers keep their RTL names in the synthesized netlist, while gates
# are anonymous. Each gate is charged to the register groups that its
# output reaches through gates alone, in equal shares where it reaches
# several, and a clock gate to the registers that it clocks. A register
# group is a register name without its bit index, such as
# setup.plane[0].product_6, so the gates of an operator that feeds one
# register are charged to that register. Buffers and ties are left out,
# as the logic cell count leaves them out.
#
# Usage: area_breakdown.py NETLIST [--groups N] [--cells-of UNIT]

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "CO", "S"}
ASIDE       = re.compile(r"^sg13g2_(buf|tie)")
FLOP        = re.compile(r"^sg13g2_s?df")
GATE        = re.compile(r"^sg13g2_s?lgcp")
MACRO       = re.compile(r"^RM_IHPSG13")


def read_netlist(path):
    """Cells of the top module as (name, type, {pin: net})."""
    cells = []
    text = open(path).read()
    body = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")
    for match in body.finditer(text):
        kind, name, ports = match.group(1), match.group(2), match.group(3)
        if kind in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        if not (kind.startswith("sg13g2_") or MACRO.match(kind)):
            continue
        pins = {p: n.strip() for p, n in pin.findall(ports)}
        cells.append((name.lstrip("\\").strip(), kind, pins))
    if not cells:
        sys.exit("FAIL  no cells read from %s" % path)
    return cells


def group_of(name):
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    return name


def unit_of(group):
    return group.split(".")[0] if "." in group else "(top)"


def charge(cells):
    """Register groups charged with each cell, as a list of group names."""

    # Drivers and readers of each net
    driver = {}
    readers = collections.defaultdict(list)
    for index, (name, kind, pins) in enumerate(cells):
        for p, net in pins.items():
            if p in OUTPUT_PINS or (MACRO.match(kind) and re.match(r"^[AB]_DOUT", p)):
                driver[net] = index
            else:
                readers[net].append((index, p))

    sequential = [bool(FLOP.match(k) or MACRO.match(k)) for _, k, _ in cells]
    gates = [bool(GATE.match(k)) for _, k, _ in cells]

    # Register groups of the sinks
    groups = {}
    group_names = []
    sink_group = {}
    for index, (name, kind, _) in enumerate(cells):
        if sequential[index]:
            g = group_of(name)
            if g not in groups:
                groups[g] = len(group_names)
                group_names.append(g)
            sink_group[index] = groups[g]

    # Reached groups of every gate, as bit sets, in reverse topological order
    reach = [0] * len(cells)
    done = [False] * len(cells)

    def outputs(index):
        return [net for p, net in cells[index][2].items() if p in OUTPUT_PINS]

    sys.setrecursionlimit(100000)
    order = []
    state = [0] * len(cells)
    for start in range(len(cells)):
        if state[start] or sequential[start]:
            continue
        stack = [(start, iter(outputs(start)), None)]
        state[start] = 1
        while stack:
            index, nets, pending = stack[-1]
            advanced = False
            for net in nets:
                for reader, _ in readers.get(net, ()):
                    if not sequential[reader] and not gates[reader] and state[reader] == 0:
                        state[reader] = 1
                        stack.append((reader, iter(outputs(reader)), None))
                        advanced = True
                        break
                if advanced:
                    break
            if not advanced:
                stack.pop()
                state[index] = 2
                order.append(index)

    # Clock gates: groups of the registers behind them
    for index in range(len(cells)):
        if gates[index]:
            bits = 0
            frontier = outputs(index)
            seen = set()
            while frontier:
                net = frontier.pop()
                if net in seen:
                    continue
                seen.add(net)
                for reader, p in readers.get(net, ()):
                    if sequential[reader]:
                        bits |= 1 << sink_group[reader]
                    elif not gates[reader]:
                        frontier.extend(outputs(reader))
            reach[index] = bits

    # Gates feed clock gate enables too, which count for the registers
    # behind them.
    for index in order:
        if gates[index]:
            continue
        bits = 0
        for net in outputs(index):
            for reader, p in readers.get(net, ()):
                if sequential[reader]:
                    if p not in ("CLK", "A_CLK", "B_CLK"):
                        bits |= 1 << sink_group[reader]
                else:
                    bits |= reach[reader]
        reach[index] = bits

    charged = []
    for index in range(len(cells)):
        if sequential[index]:
            charged.append([group_names[sink_group[index]]])
        else:
            bits = reach[index]
            charged.append([g for g in range(len(group_names)) if bits >> g & 1] if bits else [])
            charged[-1] = [group_names[g] for g in charged[-1]]
    return charged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--groups", type=int, default=40, help="register groups to list")
    parser.add_argument("--cells-of", metavar="NAME", nargs="+",
                        help="list the cells charged only to these units or register groups")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    charged = charge(cells)

    if args.cells_of:
        def selected(group):
            return any(unit_of(group) == name or group == name for name in args.cells_of)

        for (name, kind, _), groups in zip(cells, charged):
            if MACRO.match(kind) or kind.startswith("sg13g2_tie") or not groups:
                continue
            if all(selected(g) for g in groups):
                print(name)
        return

    table = collections.defaultdict(lambda: [0.0, 0, 0.0])   # gates, flops, clock gates
    for index, (name, kind, _) in enumerate(cells):
        if ASIDE.match(kind) or MACRO.match(kind):
            continue
        members = charged[index]
        if FLOP.match(kind):
            table[members[0]][1] += 1
            continue
        slot = 2 if GATE.match(kind) else 0
        if not members:
            table["(to ports)"][slot] += 1
            continue
        for g in members:
            table[g][slot] += 1.0 / len(members)

    units = collections.defaultdict(lambda: [0.0, 0, 0.0])
    for g, row in table.items():
        u = unit_of(g)
        for k in range(3):
            units[u][k] += row[k]

    total = [sum(row[k] for row in units.values()) for k in range(3)]
    print("%-22s %9s %7s %7s %9s" % ("unit", "gates", "flops", "cgates", "logic"))
    for u, row in sorted(units.items(), key=lambda item: -sum(item[1])):
        print("%-22s %9.0f %7d %7.0f %9.0f" % (u, row[0], row[1], row[2], sum(row)))
    print("%-22s %9.0f %7d %7.0f %9.0f" % ("total", total[0], total[1], total[2], sum(total)))
    print()
    print("%-52s %9s %7s %7s %9s" % ("register group", "gates", "flops", "cgates", "logic"))
    for g, row in sorted(table.items(), key=lambda item: -sum(item[1]))[:args.groups]:
        print("%-52s %9.0f %7d %7.0f %9.0f" % (g, row[0], row[1], row[2], sum(row)))


if __name__ == "__main__":
    main()
