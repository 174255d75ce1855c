#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_views.py    Liberty port timing against the routed netlist
# ----------------------------------------------------------------------

import argparse
import csv
import sys

# The specification's bound on model against netlist, in ns
LIMIT_NS = 0.050

CHECKS = {
    "setup": "setup at input",
    "hold": "hold at input",
    "output_max": "clock to output, late",
    "output_min": "clock to output, early",
}


def read_figures(path):
    figures = {}
    try:
        with open(path) as source:
            for row in csv.DictReader(source):
                key = (row["port"], row["clock"], row["check"], row["edge"])
                figures[key] = float(row["value_ns"])
    except (OSError, KeyError, ValueError) as error:
        sys.exit("FAIL  cannot read %s: %s" % (path, error))
    if not figures:
        sys.exit("FAIL  %s holds no figures" % path)
    return figures


def compare(corner, netlist, model):
    """Failures of one corner, and its worst figure of each check."""
    failures = []
    worst = {}
    for key in sorted(set(netlist) | set(model)):
        port, clock, check, edge = key
        if key not in model:
            failures.append("FAIL  %s %s %s %s %s: %.3f ns in the netlist, no arc in the model"
                            % (corner, port, clock, check, edge, netlist[key]))
            continue
        if key not in netlist:
            failures.append("FAIL  %s %s %s %s %s: %.3f ns in the model, no path in the netlist"
                            % (corner, port, clock, check, edge, model[key]))
            continue
        difference = model[key] - netlist[key]
        if check not in worst or abs(difference) > abs(worst[check][0]):
            worst[check] = (difference, key)
        if abs(difference) > LIMIT_NS:
            failures.append("FAIL  %s %s %s %s %s: model %.3f ns, netlist %.3f ns, %+.0f ps"
                            % (corner, port, clock, check, edge, model[key], netlist[key],
                               1000.0 * difference))
    return failures, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("NAME", "NETLIST_CSV", "MODEL_CSV"))
    args = parser.parse_args()

    print("Port timing of the Liberty model against the netlist with its SPEF,")
    print("bound %.0f ps on each port, clock, check and edge." % (1000.0 * LIMIT_NS))
    print()
    print("%-8s %-24s %8s %10s  %s" % ("corner", "check", "figures", "worst_ps", "port"))
    failed = []
    for corner, netlist_path, model_path in args.corner:
        netlist = read_figures(netlist_path)
        model = read_figures(model_path)
        failures, worst = compare(corner, netlist, model)
        failed += failures
        for check, label in CHECKS.items():
            count = sum(1 for key in netlist if key[2] == check)
            if check in worst:
                difference, key = worst[check]
                print("%-8s %-24s %8d %+10.1f  %s %s %s" % (corner, label, count, 1000.0 * difference,
                                                           key[0], key[1], key[3]))
            else:
                print("%-8s %-24s %8d %10s" % (corner, label, count, "none"))

    print()
    for line in failed:
        print(line)
    if failed:
        print("FAIL  %d figures differ by more than %.0f ps or lack a partner" % (len(failed), 1000.0 * LIMIT_NS))
        sys.exit(1)
    print("PASS  every port figure of %d corners within %.0f ps" % (len(args.corner), 1000.0 * LIMIT_NS))


if __name__ == "__main__":
    main()
