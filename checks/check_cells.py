#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_cells.py    Synthesized cell count against estimate and bar
# ----------------------------------------------------------------------

import argparse
import sys
import tomllib

# The specification's estimate of the block's size, in logic cells
ESTIMATE = 32000

# Sign-off's size bar, as a multiple of the planned cells
SIZE_RATIO = 1.5


def read_summary(path, required="logic_cells"):
    figures = {}
    try:
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) == 2:
                    figures[words[0]] = float(words[1])
    except OSError as error:
        sys.exit("FAIL  cannot read %s: %s" % (path, error))
    if required not in figures:
        sys.exit("FAIL  %s gives no %s" % (path, required))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary", help="summary of the synthesized netlist")
    parser.add_argument("--limits", default="signoff/arawana_pir.limits.toml")
    parser.add_argument("--spares", help="spare cell report of the layout, printed as a line of its own")
    args = parser.parse_args()

    with open(args.limits, "rb") as source:
        planned = int(tomllib.load(source)["cells"])
    bar = SIZE_RATIO * planned
    figures = read_summary(args.summary)
    cells = int(figures["logic_cells"])

    print("Logic cells of the synthesized netlist, buffers and ties left out,")
    print("as the sign-off size check counts them.")
    print()
    print("%-34s %10s %8s" % ("figure", "cells", "ratio"))
    print("%-34s %10s" % ("synthesized logic cells", "{:,}".format(cells)))
    print("%-34s %10s %8.2f" % ("estimate of the specification", "{:,}".format(ESTIMATE), cells / ESTIMATE))
    print("%-34s %10s %8.2f" % ("planned size of the sign-off limits", "{:,}".format(planned), cells / planned))
    print("%-34s %10s %8.2f" % ("sign-off bar, %.1f times planned" % SIZE_RATIO, "{:,}".format(int(bar)), cells / bar))
    if args.spares:
        spares = read_summary(args.spares, "spare_cells")
        share = 100.0 * spares["spare_area_um2"] / (figures["cell_area_um2"] + spares["spare_area_um2"])
        print("%-34s %10s  in %d clusters, %.0f um2, %.2f%% of cell area" % (
            "spare cells, not logic cells", "{:,}".format(int(spares["spare_cells"])),
            spares["clusters"], spares["spare_area_um2"], share))
    print()

    if cells > ESTIMATE:
        print("NOTE  the estimate of about {:,} cells is exceeded {:.2f} times".format(ESTIMATE, cells / ESTIMATE))
    if cells > bar:
        print("FAIL  logic cells {:,} above the sign-off bar of {:,}".format(cells, int(bar)))
        sys.exit(1)
    print("PASS  logic cells {:,} within the sign-off bar of {:,}, {:,} to spare".format(cells, int(bar), int(bar) - cells))

    # The area target of release 1.1 is the planned size itself
    if cells > planned:
        print("FAIL  logic cells {:,} above the planned size of {:,}, {:,} over".format(cells, planned, cells - planned))
        sys.exit(1)
    print("PASS  logic cells {:,} within the planned size of {:,}".format(cells, planned))


if __name__ == "__main__":
    main()
