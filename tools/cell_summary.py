#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cell_summary.py    Logic cell count and area from synthesis counts
# ----------------------------------------------------------------------

import re
import sys


def main():
    counts = {}
    with open(sys.argv[1]) as source:
        for line in source:
            match = re.match(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
            if match and match.group(3) != "cells":
                counts[match.group(3)] = (int(match.group(1)), float(match.group(2)))

    # Buffers and ties aside, as the sign-off logic count takes them
    macros = {name: value for name, value in counts.items() if name.startswith("RM_IHPSG13")}
    cells = {name: value for name, value in counts.items() if name not in macros}
    aside = {name: value for name, value in cells.items() if re.match(r"^sg13g2_(buf|tie)", name)}
    flops = {name: value for name, value in cells.items() if re.match(r"^sg13g2_s?df", name)}
    gates = {name: value for name, value in cells.items() if name == "sg13g2_slgcp_1"}

    def total(group, index):
        return sum(value[index] for value in group.values())

    rows = [
        ("logic_cells", total(cells, 0) - total(aside, 0)),
        ("buffers_and_ties", total(aside, 0)),
        ("all_cells", total(cells, 0)),
        ("flops", total(flops, 0)),
        ("clock_gates", total(gates, 0)),
        ("macros", total(macros, 0)),
        ("cell_area_um2", total(cells, 1)),
        ("macro_area_um2", total(macros, 1)),
    ]
    for name, value in rows:
        print("%-18s %14s" % (name, "%.1f" % value if isinstance(value, float) else value))


if __name__ == "__main__":
    main()
