#!/usr/bin/env python3
# ----------------------------------------------------------------------
# shift_arc.py    Liberty copy with one pin's delay arc shifted
# ----------------------------------------------------------------------

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def shift_values(line, shift):
    """Every number inside the quoted strings of a table line, moved."""
    def move(quoted):
        return NUMBER.sub(lambda number: "%.5f" % (float(number.group(0)) + shift), quoted.group(0))
    return re.sub(r'"[^"]*"', move, line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--shift", type=float, required=True, help="ns added to each delay")
    args = parser.parse_args()

    with open(args.source) as source:
        lines = source.readlines()

    # Delay tables of the pin's timing groups, early and late alike
    header = re.compile(r'^\s*pin\s*\(\s*"?%s"?\s*\)' % re.escape(args.pin))
    table = re.compile(r"^\s*(cell_rise|cell_fall)\s*\(")
    depth = None
    in_table = False
    shifted = 0
    for index, line in enumerate(lines):
        if depth is None:
            if header.match(line):
                depth = 0
            else:
                continue
        if in_table:
            lines[index] = shift_values(line, args.shift)
        elif table.match(line):
            in_table = True
            shifted += 1
            lines[index] = shift_values(line, args.shift)
        depth += line.count("{") - line.count("}")
        if in_table and "}" in line:
            in_table = False
        if depth == 0 and "}" in line:
            break

    if shifted == 0:
        sys.exit("%s: no delay table on pin %s" % (args.source, args.pin))
    with open(args.target, "w") as target:
        target.writelines(lines)
    print("shifted %d delay tables of %s by %+.3f ns into %s" % (shifted, args.pin, args.shift, args.target))


if __name__ == "__main__":
    main()
