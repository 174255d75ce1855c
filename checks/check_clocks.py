#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_clocks.py    Clock insertion delay and skew against targets
# ----------------------------------------------------------------------

import argparse
import sys

# The specification's targets at the slow corner, in ns
CLOCKS          = ("clk", "cfg_clk")
TARGET_CORNER   = "slow"
INSERTION_LEAST = 2.0
INSERTION_MOST  = 2.7
SKEW_MOST       = 0.6

COLUMNS = ("clock", "corner", "sinks", "srams", "min_ns", "max_ns", "mean_ns", "skew_ns")


def read_reports(paths):
    rows = []
    for path in paths:
        try:
            with open(path) as source:
                lines = [line.split() for line in source if line.strip()]
        except OSError as error:
            sys.exit("FAIL  cannot read %s: %s" % (path, error))
        if not lines or tuple(lines[0]) != COLUMNS:
            sys.exit("FAIL  %s is no clock report" % path)
        for words in lines[1:]:
            if len(words) != len(COLUMNS):
                sys.exit("FAIL  %s: bad line %s" % (path, " ".join(words)))
            row = dict(zip(COLUMNS, words))
            for column in COLUMNS[2:4]:
                row[column] = int(row[column])
            for column in COLUMNS[4:]:
                row[column] = float(row[column])
            rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="clock reports, one a corner")
    parser.add_argument("--margin", type=float, default=0.0,
                        help="distance in ns that every figure keeps inside its bound")
    args = parser.parse_args()
    rows = read_reports(args.reports)

    print("Insertion delay over every sink, SRAM clock pins included, with the")
    print("SDC's derates: min is the earliest early arrival, max the latest late")
    print("one, mean the mean of both, and skew their spread.")
    print()
    if args.margin:
        print("Every figure must keep %.0f ps inside its bound." % (args.margin * 1000))
        print()
    print("%-8s %-8s %6s %6s %8s %8s %8s %8s" % COLUMNS)
    for row in rows:
        print("%-8s %-8s %6d %6d %8.3f %8.3f %8.3f %8.3f" % tuple(row[column] for column in COLUMNS))
    print()

    failures = 0
    for clock in CLOCKS:
        found = [row for row in rows if row["clock"] == clock and row["corner"] == TARGET_CORNER]
        if not found:
            print("FAIL  %-8s no figures at the %s corner" % (clock, TARGET_CORNER))
            failures += 1
            continue
        row = found[0]
        early = row["min_ns"] - INSERTION_LEAST
        late = INSERTION_MOST - row["max_ns"]
        inside = min(early, late) >= args.margin
        print("%s  %-8s insertion %.3f to %.3f ns at %s, target %.1f to %.1f ns, %.0f and %.0f ps inside"
              % ("PASS" if inside else "FAIL", clock, row["min_ns"], row["max_ns"], TARGET_CORNER,
                 INSERTION_LEAST, INSERTION_MOST, early * 1000, late * 1000))
        failures += not inside
        spare = SKEW_MOST - row["skew_ns"]
        balanced = spare >= args.margin
        print("%s  %-8s skew %.3f ns at %s, target at most %.1f ns, %.0f ps inside"
              % ("PASS" if balanced else "FAIL", clock, row["skew_ns"], TARGET_CORNER, SKEW_MOST, spare * 1000))
        failures += not balanced
        if row["srams"] == 0 and clock == "clk":
            print("FAIL  %-8s no SRAM clock pin among the sinks" % clock)
            failures += 1

    if failures:
        print("FAIL  %d clock targets missed" % failures)
        sys.exit(1)
    print("PASS  clock insertion delay and skew")


if __name__ == "__main__":
    main()
