#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_netlist.py    Change list applied to a gate netlist
# ----------------------------------------------------------------------

import argparse
import re
import sys

SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
CONSTANT = re.compile(r"1'b[01]$")


def verilog_name(name):
    if SIMPLE.match(name) or CONSTANT.match(name):
        return name
    return "\\" + name + " "


def read_changes(path):
    cells, nets, pins = [], [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "cell" and len(fields) == 3:
                cells.append((fields[1], fields[2]))
            elif kind == "net" and len(fields) == 2:
                nets.append(fields[1])
            elif kind == "pin" and len(fields) == 4:
                pins.append(tuple(fields[1:]))
            else:
                sys.exit(f"eco_netlist: {path}:{number}: cannot read '{line.strip()}'")
    if not pins:
        sys.exit(f"eco_netlist: {path} holds no pin change")
    return cells, nets, pins


# ======================================================================
# Netlist
# ======================================================================

INSTANCE = re.compile(r"^(\s*)(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def main():
    parser = argparse.ArgumentParser(description="Apply a change list to a gate netlist")
    parser.add_argument("netlist")
    parser.add_argument("changes")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells, nets, pins = read_changes(args.changes)

    instances = {}
    for match in INSTANCE.finditer(text):
        instances[plain(match.group(3))] = match
    declared = set(plain(name) for name in re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\\\S+\s|\S+?)\s*;", text, re.M))
    ports = set(re.findall(r"^\s*(?:input|output)\s+(?:\[[^]]*\]\s*)?(\S+?)\s*;", text, re.M))

    # Connections of each changed or new instance
    new_cells = dict(cells)
    for name, master in cells:
        if name in instances:
            sys.exit(f"eco_netlist: instance {name} exists already")
    for net in nets:
        if net in declared or net in ports:
            sys.exit(f"eco_netlist: net {net} exists already")
    known = declared | ports | set(nets)
    connections = {name: {} for name, _ in cells}
    for inst, pin, net in pins:
        if inst not in new_cells and inst not in instances:
            sys.exit(f"eco_netlist: no instance {inst}")
        base = net.split("[")[0]
        if not CONSTANT.match(net) and net not in known and base not in ports:
            sys.exit(f"eco_netlist: no net {net}")
        connections.setdefault(inst, {})[pin] = net

    # Changed pins of existing instances, edited in place
    pieces, position = [], 0
    changed = 0
    for inst, match in sorted(((i, instances[i]) for i in connections if i in instances),
                              key=lambda item: item[1].start()):
        body = match.group(4)
        for pin, net in connections[inst].items():
            body, count = PIN.subn(lambda m: f".{pin}({verilog_name(net)})" if m.group(1) == pin else m.group(0), body)
            if not re.search(rf"\.{pin}\(", match.group(4)):
                sys.exit(f"eco_netlist: instance {inst} has no pin {pin}")
            changed += 1
        pieces.append(text[position:match.start(4)])
        pieces.append(body)
        position = match.end(4)
    pieces.append(text[position:])
    text = "".join(pieces)

    # New nets ahead of the first cell, since a name used before its
    # declaration is declared twice, and new cells at the end
    first = INSTANCE.search(text)
    wires = "".join(f"  wire {verilog_name(net)};\n" for net in nets)
    text = text[:first.start()] + wires + text[first.start():]
    lines = []
    for name, master in cells:
        body = ",\n".join(f"    .{pin}({verilog_name(net)})" for pin, net in connections[name].items())
        lines.append(f"  {master} {verilog_name(name)} (\n{body}\n  );")
    end = text.rstrip().rfind("endmodule")
    if end < 0 or text.count("endmodule") != 1:
        sys.exit("eco_netlist: the netlist must hold exactly one module")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"eco_netlist: {len(cells)} cells and {len(nets)} nets added, {changed} pins of existing cells moved")


if __name__ == "__main__":
    main()
