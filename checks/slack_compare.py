#!/usr/bin/env python3
# ----------------------------------------------------------------------
# slack_compare.py    Endpoint slack of two timing runs compared
# ----------------------------------------------------------------------

import argparse
import math
import sys

PERCENTILES = (5, 25, 50, 75, 95)


def fail(text):
    print("FAIL  %s" % text)
    sys.exit(1)


def read_endpoints(path):
    """Slack in ns by side and endpoint. Reads the layout flow's endpoint
    lists (side, slack, endpoint, startpoint) and the sign-off command's
    timing figures (lines that start with 'slack')."""
    slacks = {"max": {}, "min": {}}
    try:
        source = open(path)
    except OSError as error:
        fail("cannot read %s: %s" % (path, error.strerror))
    with source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("max", "min") and len(fields) == 4:
                side, slack, endpoint = fields[0], fields[1], fields[2]
            elif fields[0] == "slack" and len(fields) == 7:
                side, slack, endpoint = fields[1], fields[4], fields[5]
            elif fields[0] in ("max", "min", "slack"):
                fail("%s:%d: unparsed endpoint line" % (path, number))
            else:
                continue
            try:
                value = float(slack)
            except ValueError:
                fail("%s:%d: unparsed slack" % (path, number))
            if side in slacks:
                known = slacks[side].get(endpoint)
                slacks[side][endpoint] = value if known is None else min(known, value)
    if not slacks["max"] and not slacks["min"]:
        fail("%s holds no endpoint slack" % path)
    return slacks


def percentile(ordered, share):
    place = (len(ordered) - 1) * share / 100.0
    low = int(math.floor(place))
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (place - low)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate", help="endpoint slack of the run under test")
    parser.add_argument("reference", help="endpoint slack that it must match")
    parser.add_argument("--worst", type=int, default=500,
                        help="the reference's worst endpoints compared on each side")
    parser.add_argument("--list", type=int, default=5, help="endpoints listed on each side")
    parser.add_argument("--no-ports", action="store_true",
                        help="leave out the block's ports, whose budgets follow the mean clock arrival")
    args = parser.parse_args()
    estimate = read_endpoints(args.estimate)
    reference = read_endpoints(args.reference)
    if args.no_ports:
        for slacks in (estimate, reference):
            for side in slacks:
                slacks[side] = {end: value for end, value in slacks[side].items() if "/" in end}

    print("Estimate   %s" % args.estimate)
    print("Reference  %s" % args.reference)
    print("Differences are estimate minus reference, in ps, over the reference's")
    print("%d worst endpoints of each side that both runs time." % args.worst)
    print()
    print("%-6s %6s %10s %10s %8s %8s %8s %8s %8s %8s %8s" % ("side", "ends", "worst est", "worst ref",
          "least", "p5", "p25", "p50", "p75", "p95", "most"))
    failures = 0
    listed = []
    for side, label in (("max", "setup"), ("min", "hold")):
        ordered = sorted(reference[side], key=reference[side].get)
        chosen = [end for end in ordered if end in estimate[side]][:args.worst]
        if not chosen:
            print("FAIL  no %s endpoint is in both runs" % label)
            failures += 1
            continue
        differences = sorted(1000.0 * (estimate[side][end] - reference[side][end]) for end in chosen)
        print("%-6s %6d %10.4f %10.4f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" % (
            label, len(chosen), min(estimate[side].values()), reference[side][ordered[0]], differences[0],
            *(percentile(differences, share) for share in PERCENTILES), differences[-1]))
        listed.append((label, chosen[:args.list], side))
    print()
    for label, ends, side in listed:
        print("Worst %s endpoints of the reference (ns)" % label)
        for end in ends:
            print("  %-60s est %8.4f  ref %8.4f  %+7.1f ps" % (end[:60], estimate[side][end], reference[side][end],
                  1000.0 * (estimate[side][end] - reference[side][end])))
        print()
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
