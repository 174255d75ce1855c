#!/usr/bin/env python3
# ----------------------------------------------------------------------
# diff_summary.py    Verdict of the unit comparison runs
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

RESULT   = re.compile(r"^DIFF (\w+) seed (\d+) (PASS|FAIL)\b(.*)$")
MISMATCH = re.compile(r"^MISMATCH ")


def read_run(folder, unit, seed, ignore):
    log_path    = os.path.join(folder, "%s_%s.log" % (unit, seed))
    status_path = log_path + ".status"
    if not os.path.exists(log_path) or not os.path.exists(status_path):
        return False, "did not run"

    with open(status_path) as status_file:
        status = status_file.read().strip()
    results    = []
    mismatches = []
    unparsed   = []
    with open(log_path, errors="replace") as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            if ignore and ignore.search(line):
                continue
            if RESULT.match(line):
                results.append(RESULT.match(line))
            elif MISMATCH.match(line):
                mismatches.append(line)
            else:
                unparsed.append("line %d: %s" % (number, line[:120]))

    if unparsed:
        return False, "unparsed %s" % unparsed[0]
    if status != "0":
        return False, "exit status %s" % status
    if len(results) != 1:
        return False, "%d result lines" % len(results)
    result = results[0]
    if result.group(1) != unit or result.group(2) != str(seed):
        return False, "result of %s seed %s" % (result.group(1), result.group(2))
    details = result.group(4).strip()
    if result.group(3) != "PASS" or mismatches:
        first = mismatches[0][len("MISMATCH "):] if mismatches else ""
        return False, "%s%s" % (details, ", first: " + first if first else "")
    return True, details


def main():
    parser = argparse.ArgumentParser(description="Verdict of the unit comparison runs")
    parser.add_argument("folder")
    parser.add_argument("--units", required=True)
    parser.add_argument("--seeds", required=True)
    parser.add_argument("--ignore", help="pattern of the simulator's own lines")
    arguments = parser.parse_args()

    ignore = re.compile(arguments.ignore) if arguments.ignore else None
    units  = arguments.units.split()
    seeds  = arguments.seeds.split()
    width  = max(len(unit) for unit in units)
    passed = 0
    for unit in units:
        for seed in seeds:
            good, details = read_run(arguments.folder, unit, seed, ignore)
            passed += int(good)
            print("%-*s  seed %-4s %s  %s" % (width, unit, seed, "PASS" if good else "FAIL", details))

    total = len(units) * len(seeds)
    verdict = "PASS" if total > 0 and passed == total else "FAIL"
    print("DIFF UNITS %s  %d of %d runs pass" % (verdict, passed, total))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
