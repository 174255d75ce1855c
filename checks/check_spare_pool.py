#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_spare_pool.py    Spare pool power from a branch report
# ----------------------------------------------------------------------

import argparse
import re
import sys

POOL_LINE = re.compile(r"^spare pool\s+(\d+)\s+(-?\d+\.\d+)\s*$")
WINDOW    = re.compile(r"^# (\w+) window, (\w+) corner")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="branch report of make power-branches")
    parser.add_argument("--most", type=float, required=True, help="most spare pool power in mW")
    args = parser.parse_args()

    try:
        with open(args.report) as source:
            lines = source.read().splitlines()
    except OSError as error:
        print("FAIL  cannot read %s: %s" % (args.report, error))
        return 1

    windows = [WINDOW.match(line) for line in lines if WINDOW.match(line)]
    window = windows[0] if len(windows) == 1 else None
    pools = [POOL_LINE.match(line) for line in lines if line.startswith("spare pool")]
    if window is None:
        print("FAIL  %s has %d window lines, one wanted" % (args.report, len(windows)))
        return 1
    if len(pools) != 1 or pools[0] is None:
        print("FAIL  %s has %d readable spare pool lines, one wanted" % (args.report, sum(bool(pool) for pool in pools)))
        return 1

    cells, power = int(pools[0].group(1)), float(pools[0].group(2))
    passed = power <= args.most
    print("%s  spare pool %.3f mW in %d cells, %s window at %s, goal at most %.3f mW"
          % ("PASS" if passed else "FAIL", power, cells, window.group(1), window.group(2), args.most))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
