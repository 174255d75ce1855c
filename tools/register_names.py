#!/usr/bin/env python3
# ----------------------------------------------------------------------
# register_names.py    Array registers named as the RTL reader names them
# ----------------------------------------------------------------------
#
# Synthesis names an array bit by every index (zbuf.stage_forward[4][1][0]).
# The sign-off RTL comparison reads the RTL with Yosys and slang, which
# name a memory by its first index and a bit of the whole word
# (zbuf.stage_forward[4][2]) and any other array as one vector
# (raster.current_gx[128]). Without a shared name such a register is
# paired by guessing, which has time limits. The element at the left bound
# of an unpacked range holds the most significant bits.

import argparse
import json
import os
import re
import subprocess
import sys

FLOP  = re.compile(r"^sg13g2_s?df")
CELL  = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
ESCAPED = re.compile(r"\\(\S+)(?=\s)")
RANGE = re.compile(r"\[(-?\d+):(-?\d+)\]")


# ======================================================================
# RTL reader
# ======================================================================

def read_rtl(args):
    """Declared types by hierarchical name, memories and vectors of the reader."""
    os.makedirs(args.work, exist_ok=True)
    ast_file = os.path.join(args.work, "ast.json")
    design_file = os.path.join(args.work, "design.json")
    script = "".join("read_liberty -lib %s; " % lib for lib in args.lib)
    script += "read_slang --top %s --single-unit --dump-ast %s; " % (args.top, " ".join(args.rtl))
    script += "hierarchy -top %s; flatten; memory_collect; write_json %s" % (args.top, design_file)
    with open(ast_file, "w") as target:
        subprocess.run(["yosys", "-q", "-p", script], stdout=target, check=True)

    with open(ast_file) as source:
        tree = json.load(source)
    types = {}
    for top in tree["members"]:
        if top.get("kind") == "Instance" and top["name"] == args.top:
            collect_types(top["body"]["members"], "", types)

    with open(design_file) as source:
        module = json.load(source)["modules"][args.top]
    memories = {}
    for cell in module["cells"].values():
        if cell["type"].startswith("$mem"):
            name = cell["parameters"]["MEMID"].lstrip("\\")
            memories[name] = int(cell["parameters"]["WIDTH"], 2)
    vectors = {}
    for name, net in module["netnames"].items():
        if not net.get("hide_name"):
            vectors[name] = (len(net["bits"]), net.get("offset", 0), bool(net.get("upto", 0)))
    return types, memories, vectors


def collect_types(members, path, types):
    """Variables with unpacked dimensions, under instance and generate names."""
    for member in members:
        kind = member.get("kind")
        if member.get("isUninstantiated"):
            continue
        if kind == "Variable" and "$" in member.get("type", ""):
            types[path + member["name"]] = member["type"]
        elif kind == "Instance":
            collect_types(member["body"]["members"], path + member["name"] + ".", types)
        elif kind == "GenerateBlock" and member["name"]:
            collect_types(member.get("members", []), path + member["name"] + ".", types)
        elif kind == "GenerateBlockArray":
            genvar = next((item["name"] for item in member.get("members", [])
                           if item.get("kind") == "Genvar"), None)
            for block in member.get("members", []):
                if block.get("kind") != "GenerateBlock" or block.get("isUninstantiated"):
                    continue
                index = next(item["value"] for item in block["members"]
                             if item.get("kind") == "Parameter" and item["name"] == genvar)
                collect_types(block["members"], "%s%s[%s]." % (path, member["name"], index), types)


# ======================================================================
# Bit positions
# ======================================================================

def dimensions(text):
    """Unpacked ranges and the packed range, if one, of a declared type."""
    packed, unpacked = text.split("$", 1)
    ranges = [(int(left), int(right)) for left, right in RANGE.findall(unpacked)]
    found = RANGE.findall(packed)
    element = (int(found[0][0]), int(found[0][1])) if len(found) == 1 else None
    return ranges, element


def count(ranges):
    words = 1
    for left, right in ranges:
        words *= abs(left - right) + 1
    return words


def position(ranges, element, indexes, bit):
    """Place of a bit in the vector that holds the given unpacked ranges."""
    place = 0
    for (left, right), index in zip(ranges, indexes):
        size = abs(left - right) + 1
        place = place * size + (size - 1 - abs(index - left))
    left, right = element
    width = abs(left - right) + 1
    return place * width + (bit - right if left >= right else right - bit)


def reader_name(base, indexes, bit, types, memories, vectors):
    """The reader's name of one register bit, or None to keep it."""
    if base not in types:
        return None
    ranges, element = dimensions(types[base])
    if len(ranges) != len(indexes):
        return None

    # A memory word per first index, the further indexes counted into its bits
    if base in memories:
        width = memories[base]
        word = "%s[%d]" % (base, indexes[0])
        inner = count(ranges[1:])
        # Packed structs and several packed ranges count as one vector
        element = element or (width // inner - 1, 0)
        if inner * (abs(element[0] - element[1]) + 1) != width:
            return None
        if width == 1:
            return word
        return "%s[%d]" % (word, position(ranges[1:], element, indexes[1:], bit))

    # One vector over the whole array
    if base in vectors:
        total, offset, upto = vectors[base]
        element = element or (total // count(ranges) - 1, 0)
        if count(ranges) * (abs(element[0] - element[1]) + 1) != total:
            return None
        place = position(ranges, element, indexes, bit)
        return "%s[%d]" % (base, offset + (total - 1 - place if upto else place))
    return None


# ======================================================================
# Netlist
# ======================================================================

def split_name(name):
    """Variable, unpacked indexes and bit of a name such as a.b[4][1][0]."""
    match = re.match(r"^(.*?)((?:\[-?\d+\])+)$", name)
    if not match:
        return None
    numbers = [int(number) for number in re.findall(r"\[(-?\d+)\]", match.group(2))]
    if len(numbers) < 2:
        return None
    return match.group(1), numbers[:-1], numbers[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    types, memories, vectors = read_rtl(args)
    text = open(args.netlist).read()

    # Flip-flops and their output nets
    renames, unmapped = {}, []
    for match in CELL.finditer(text):
        kind, instance, pins = match.group(1), match.group(2), match.group(3)
        if not FLOP.match(kind) or not instance.startswith("\\"):
            continue
        output = re.search(r"\.Q\(\s*\\(\S+)\s*\)", pins)
        if not output:
            continue
        net = output.group(1)
        parts = split_name(net)
        if not parts:
            continue
        new = reader_name(*parts, types, memories, vectors)
        if new is None and parts[0] in types:
            unmapped.append(net)
        if new is None or new == net:
            continue
        renames[net] = new
        old_instance = instance[1:]
        if old_instance.startswith(net):
            renames[old_instance] = new + old_instance[len(net):]

    # A new name must not meet a name in use
    used = set(ESCAPED.findall(text))
    clashes = sorted(new for old, new in renames.items() if new in used and new not in renames)
    if clashes:
        sys.exit("register_names: new names already in the netlist: %s" % " ".join(clashes[:5]))
    if len(set(renames.values())) != len(renames):
        sys.exit("register_names: two registers map to one name")

    text = ESCAPED.sub(lambda match: "\\" + renames.get(match.group(1), match.group(1)), text)
    with open(args.out, "w") as target:
        target.write(text)

    with open(args.table, "w") as table:
        for old, new in sorted(renames.items()):
            table.write("%s\t%s\n" % (old, new))
    flops = sum(1 for old in renames if "$" not in old)
    print("register_names: %d registers renamed to the RTL reader's names" % flops)
    if unmapped:
        print("register_names: %d array registers keep their names, such as %s" % (len(unmapped), unmapped[0]))


if __name__ == "__main__":
    main()
