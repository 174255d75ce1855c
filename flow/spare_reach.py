#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_reach.py    Nearest spare cluster to a register and its routes
# ----------------------------------------------------------------------

import argparse
import re
import sys

COMPONENT = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER|LOCKED) \( (-?\d+) (-?\d+) \) (\w+)")
SPARE = re.compile(r"^spare_(c\d+)_")


def read_components(path):
    units, placed = None, {}
    with open(path) as source:
        statement, inside = "", False
        for line in source:
            if not inside:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words and words[0] == "COMPONENTS":
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += " " + line.strip()
            if not statement.endswith(";"):
                continue
            match = COMPONENT.match(statement.strip())
            statement = ""
            if match:
                name, cell, x, y, _ = match.groups()
                placed[name.replace("\\", "")] = (cell, int(x), int(y))
    if units is None or not placed:
        sys.exit("FAIL  no units or placed components in %s" % path)
    return units, placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--source", required=True, help="register that drives the fix, a name prefix")
    parser.add_argument("--target", required=True, help="register that the fix reaches, a name prefix")
    args = parser.parse_args()

    units, placed = read_components(args.def_file)

    def find(prefix):
        names = sorted(name for name in placed if name.startswith(prefix) and not SPARE.match(name))
        if not names:
            sys.exit("FAIL  no cell named %s*" % prefix)
        return names[0], placed[names[0]]

    clusters = {}
    for name, (cell, x, y) in placed.items():
        match = SPARE.match(name)
        if match:
            clusters.setdefault(match.group(1), []).append((x, y))
    if not clusters:
        sys.exit("FAIL  no spare clusters in %s" % args.def_file)
    centres = {key: (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
               for key, cells in clusters.items()}

    source_name, (_, source_x, source_y) = find(args.source)
    target_name, (_, target_x, target_y) = find(args.target)
    nearest = min(centres, key=lambda key: (centres[key][0] - target_x) ** 2 + (centres[key][1] - target_y) ** 2)
    centre_x, centre_y = centres[nearest]

    def manhattan(x0, y0, x1, y1):
        return (abs(x1 - x0) + abs(y1 - y0)) / units

    print("%-10s %s at (%.1f, %.1f) um" % ("source", source_name, source_x / units, source_y / units))
    print("%-10s %s at (%.1f, %.1f) um" % ("target", target_name, target_x / units, target_y / units))
    print("%-10s spare_%s at (%.1f, %.1f) um" % ("cluster", nearest, centre_x / units, centre_y / units))
    print("%-10s %.1f um from the target" % ("distance", (((centre_x - target_x) ** 2 + (centre_y - target_y) ** 2) ** 0.5) / units))
    print("%-10s %.1f um source to cluster, %.1f um cluster to target, along the routing directions" % (
        "route", manhattan(source_x, source_y, centre_x, centre_y), manhattan(centre_x, centre_y, target_x, target_y)))


if __name__ == "__main__":
    main()
