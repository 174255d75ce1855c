#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_power_ratio.py    Idle against full-load standard-cell power
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

# The specification's limit on idle standard-cell power, in percent of
# full load, and the least share of pins whose activity was simulated
LIMIT_PCT     = 15.0
ANNOTATED_PCT = 95.0

WINDOWS    = ("load", "idle")
CELL_GROUP = ("Sequential", "Combinational", "Clock")
GROUPS     = CELL_GROUP + ("Macro", "Pad", "Total")
NUMBER     = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


class Unreadable(Exception):
    pass


# ======================================================================
# Reports
# ======================================================================

def read_report(path):
    """Group totals in watts and the pin count of each activity source."""
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error.strerror))

    groups = {}
    for group in GROUPS:
        match = re.search(r"^%s\s+(%s)\s+(%s)\s+(%s)\s+(%s)\s" % ((group,) + (NUMBER,) * 4),
                          text, re.M)
        if not match:
            raise Unreadable("%s has no %s line" % (path, group))
        internal, switching, leakage, total = (float(value) for value in match.groups())
        if total < 0 or abs(internal + switching + leakage - total) > 0.01 * abs(total) + 1e-9:
            raise Unreadable("%s: %s parts do not add up to its total" % (path, group))
        groups[group] = total
    listed = sum(groups[group] for group in GROUPS[:-1])
    if abs(listed - groups["Total"]) > 0.01 * groups["Total"] + 1e-9:
        raise Unreadable("%s: groups do not add up to the total" % path)

    section = text.partition("Pins by source of activity")[2]
    sources = {name: int(count) for name, count in re.findall(r"^(\w+)\s+(\d+)\s*$", section, re.M)}
    if not sources or "unannotated" not in sources:
        raise Unreadable("%s has no pin count by source of activity" % path)
    return groups, sources


def annotated_pct(sources):
    pins = sum(sources.values())
    return 100.0 * (pins - sources["unannotated"]) / pins if pins else 0.0


def cell_power(groups):
    return sum(groups[group] for group in CELL_GROUP)


# ======================================================================
# Checks
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder of power_WINDOW_CORNER.txt reports")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--share-goal", type=float, default=None,
                        help="release goal on the idle share in percent, tighter than the limit")
    parser.add_argument("--load-most", action="append", default=[], metavar="CORNER=MW",
                        help="most full-load standard-cell power at a corner")
    args = parser.parse_args()
    load_most = {}
    for item in args.load_most:
        corner, _, value = item.partition("=")
        try:
            load_most[corner] = float(value)
        except ValueError:
            parser.error("--load-most wants CORNER=MW, not %s" % item)

    figures = {}
    failures = 0
    for corner in args.corners:
        for window in WINDOWS:
            path = os.path.join(args.folder, "power_%s_%s.txt" % (window, corner))
            try:
                figures[corner, window] = read_report(path)
            except Unreadable as error:
                print("FAIL  %s" % error)
                failures += 1

    print("Standard-cell power is the sum of the sequential, combinational and clock")
    print("groups. Macros are listed apart and left out of the ratio.")
    print()
    print("%-8s %-5s %10s %10s %10s %10s %10s %10s" % ("corner", "window", "seq_mw", "comb_mw",
                                                      "clock_mw", "cells_mw", "macro_mw", "annot_pct"))
    shown = [(corner, window) for corner in args.corners for window in WINDOWS if (corner, window) in figures]
    for corner, window in shown:
        groups, sources = figures[corner, window]
        print("%-8s %-5s %10.3f %10.3f %10.3f %10.3f %10.3f %10.1f"
              % (corner, window, 1e3 * groups["Sequential"], 1e3 * groups["Combinational"],
                 1e3 * groups["Clock"], 1e3 * cell_power(groups), 1e3 * groups["Macro"],
                 annotated_pct(sources)))
    print()

    for corner, window in shown:
        sources = figures[corner, window][1]
        if annotated_pct(sources) < ANNOTATED_PCT:
            print("FAIL  %-8s %-5s activity simulated for %.1f%% of %d pins, least %.0f%%"
                  % (corner, window, annotated_pct(sources), sum(sources.values()), ANNOTATED_PCT))
            failures += 1

    for corner in args.corners:
        if (corner, "load") not in figures or (corner, "idle") not in figures:
            continue
        load = cell_power(figures[corner, "load"][0])
        idle = cell_power(figures[corner, "idle"][0])
        if load <= 0:
            print("FAIL  %-8s no standard-cell power at full load" % corner)
            failures += 1
            continue
        ratio = 100.0 * idle / load
        passed = ratio <= LIMIT_PCT
        print("%s  %-8s idle %.3f mW is %.1f%% of load %.3f mW, limit %.0f%%"
              % ("PASS" if passed else "FAIL", corner, 1e3 * idle, ratio, 1e3 * load, LIMIT_PCT))
        failures += not passed
        if args.share_goal is not None:
            passed = ratio <= args.share_goal
            print("%s  %-8s idle share %.2f%%, release goal at most %.1f%%"
                  % ("PASS" if passed else "FAIL", corner, ratio, args.share_goal))
            failures += not passed
        if corner in load_most:
            passed = 1e3 * load <= load_most[corner]
            print("%s  %-8s load %.3f mW, release goal at most %.2f mW"
                  % ("PASS" if passed else "FAIL", corner, 1e3 * load, load_most[corner]))
            failures += not passed

    missing = [corner for corner in load_most if corner not in args.corners]
    if missing:
        print("FAIL  no reports for the load goal's corners %s" % ", ".join(missing))
        failures += 1

    if failures:
        print("FAIL  %d power checks failed" % failures)
        return 1
    print("PASS  idle standard-cell power within %.0f%% of full load" % LIMIT_PCT)
    return 0


if __name__ == "__main__":
    sys.exit(main())
