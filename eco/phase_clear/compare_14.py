#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_14.py    Port comparison with release 1.4, run by run
# ----------------------------------------------------------------------

import argparse
import re
import sys

LINE  = re.compile(r"^(\w+)\s+(PASS|FAIL)\s+(.*)$")
NOTE  = re.compile(r"^\s+note: (.*)$")
TOTAL = re.compile(r"^COMPARE (PASS|FAIL)")


def read_report(path):
    """Each run's verdict, text and notes from a report of compare_ports.py."""
    runs = {}
    total = None
    last = None
    try:
        source = open(path)
    except OSError as error:
        raise SystemExit("compare_14: cannot read %s (%s)" % (path, error.strerror))
    with source:
        for number, line in enumerate(source, start=1):
            line = line.rstrip("\n")
            if match := TOTAL.match(line):
                total = match.group(1)
            elif match := LINE.match(line):
                last = match.group(1)
                runs[last] = dict(verdict=match.group(2), text=match.group(3), notes=[])
            elif (match := NOTE.match(line)) and last is not None:
                runs[last]["notes"].append(match.group(1))
            elif line.strip():
                raise SystemExit("compare_14: unparsed line %d of %s: %r" % (number, path, line))
    if total is None:
        raise SystemExit("compare_14: %s has no COMPARE line, so the comparison did not finish" % path)
    return runs


def expected_runs(entries, option):
    """RUN=CAUSE entries as a dictionary."""
    table = {}
    for entry in entries:
        run, _, cause = entry.partition("=")
        if not run or not cause:
            raise SystemExit("compare_14: %s %r needs RUN=CAUSE" % (option, entry))
        table[run] = cause
    return table


def main():
    parser = argparse.ArgumentParser(description="Port comparison with release 1.4, run by run")
    parser.add_argument("report", help="output of checks/compare_ports.py")
    parser.add_argument("--runs", required=True, help="run names, separated by spaces")
    parser.add_argument("--timing", action="append", default=[],
                        help="RUN=CAUSE, a run equal as judged but not in every cycle")
    parser.add_argument("--bench-fails", action="append", default=[],
                        help="RUN=CAUSE, a run whose release 1.4 bench fails")
    arguments = parser.parse_args()

    names = arguments.runs.split()
    timing = expected_runs(arguments.timing, "--timing")
    failing = expected_runs(arguments.bench_fails, "--bench-fails")
    if not names or any(run not in names for run in list(timing) + list(failing)):
        raise SystemExit("compare_14: expected runs %s are not all among the runs %r"
                         % (" ".join(list(timing) + list(failing)), arguments.runs))
    runs = read_report(arguments.report)
    errors = 0

    print("%-14s %-10s %-10s %s" % ("run", "expected", "found", "detail"))
    for run in names:
        if run in failing:
            expected = "bench"
        elif run in timing:
            expected = "timing"
        else:
            expected = "identical"
        entry = runs.get(run)
        if entry is None:
            found = "absent"
            detail = "no line in the report"
        elif entry["verdict"] == "FAIL":
            problems = entry["text"].split(" | ")
            found = "bench" if problems == ["release 1.4 bench: BENCH FAIL"] else "fail"
            detail = entry["text"]
        elif entry["text"].endswith("identical in every cycle"):
            found = "identical"
            detail = ""
        else:
            found = "timing"
            detail = entry["text"].partition("; ")[2]
        cause = failing.get(run) or timing.get(run)
        good = found == expected
        errors += not good
        print("%-14s %-10s %-10s %s%s" % (run, expected, found, detail, "" if good else "  <- UNEXPECTED"))
        if entry:
            for note in entry["notes"]:
                print("%-36s note: %s" % ("", note))
        if cause:
            print("%-36s cause: %s" % ("", cause))

    print()
    print("RESULT %s" % ("PASS" if errors == 0 else "FAIL"))
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
