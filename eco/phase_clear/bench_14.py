#!/usr/bin/env python3
# ----------------------------------------------------------------------
# bench_14.py    Render timing cases in the bench's run logs
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

NOTE     = re.compile(r"^\[\d+\] (\w+): (render [a-z ]+) \((\w+)\): (\d+) cycles from acceptance to RENDER_DONE")
FAILED   = re.compile(r'^CHECK FAILED test=(\w+) cycle=\d+ phase="([^"]*)": (.*)$')
FINISHED = re.compile(r"^BENCH (PASS|FAIL)$")

# The timed renders after an earlier pass, by the title of their phase.
# On release 1.4 the render after an odd history keeps the pairing that
# the earlier render left, so it fails by both figures.
CASES = {
    "history": dict(title="render after an odd history", fails_on_14=True),
    "cut":     dict(title="render after a cut render", fails_on_14=False),
}
CYCLES = re.compile(r"^(\d+) cycles from acceptance to RENDER_DONE, (\d+) in the render from reset")
LEVEL  = re.compile(r"^QUEUE_LEVEL read (\d+) cycles after acceptance gives (\d+), (\d+) in the render "
                    r"from reset \((\d+) of (\d+) reads differ\)")


# ======================================================================
# Run logs
# ======================================================================

def read_run(path):
    run = dict(notes=[], failures=[], verdict=None)
    try:
        source = open(path, errors="replace")
    except OSError as error:
        raise SystemExit("bench_14: cannot read %s (%s)" % (path, error.strerror))
    with source:
        for line in source:
            line = line.rstrip("\n")
            if match := NOTE.match(line):
                run["notes"].append((match.group(2), match.group(3), int(match.group(4))))
            elif match := FAILED.match(line):
                run["failures"].append((match.group(2), match.group(3)))
            elif match := FINISHED.match(line):
                run["verdict"] = match.group(1)
    return run


def case_of(phase):
    for name, case in CASES.items():
        if phase.startswith(case["title"] + " ("):
            return name
    return None


# ======================================================================
# Summary
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description="Render timing cases in the bench's run logs")
    parser.add_argument("runs", help="folder of run logs, RUN.log for each run")
    parser.add_argument("--runs", dest="names", required=True, help="runs that must have a log, separated by spaces")
    parser.add_argument("--release", choices=("1.4", "1.5"), required=True,
                        help="release of the RTL or netlist; on 1.4 the render after an odd history must fail")
    parser.add_argument("--cases", default=",".join(CASES), help="cases that must have run, separated by commas")
    arguments = parser.parse_args()

    names = arguments.names.split()
    cases = [name for name in arguments.cases.split(",") if name]
    if not names or not cases or any(name not in CASES for name in cases):
        raise SystemExit("bench_14: runs %r or cases %r not understood" % (arguments.names, arguments.cases))
    runs = {name: read_run(os.path.join(arguments.runs, name + ".log")) for name in names}
    errors = 0

    print("Render timing cases on release %s" % arguments.release)
    print()
    print("%-8s %-8s %-8s %-8s %12s %12s  %s" % ("case", "run", "expected", "result", "cycles", "from reset",
                                                 "first QUEUE_LEVEL difference"))
    for name in cases:
        title = CASES[name]["title"]
        expected = "fail" if arguments.release == "1.4" and CASES[name]["fails_on_14"] else "pass"
        where = [run for run in names if any(note[0] == title for note in runs[run]["notes"])]
        reference = [note[2] for run in where for note in runs[run]["notes"] if note[0] == "render from reset"]
        timed = [note[2] for run in where for note in runs[run]["notes"] if note[0] == title]
        failures = [message for run in where for phase, message in runs[run]["failures"] if case_of(phase) == name]
        if len(where) != 1 or len(timed) != 1 or len(reference) != 1:
            print("%-8s %-8s %-8s %-8s %12s %12s  %s  <- UNEXPECTED" % (name, ",".join(where) or "-", expected,
                                                                      "not run", "-", "-", "-"))
            errors += 1
            continue
        result = "fail" if failures else "pass"

        # On release 1.4 the case fails by its cycle count and by a QUEUE_LEVEL read
        cycles = [CYCLES.match(message) for message in failures]
        levels = [LEVEL.match(message) for message in failures]
        good = result == expected
        if expected == "fail":
            good = good and len(failures) == 2 and sum(1 for m in cycles if m) == 1 and sum(1 for m in levels if m) == 1
        first = next((m for m in levels if m), None)
        detail = "-" if first is None else "read at +%s gives %s, %s from reset (%s of %s differ)" % first.groups()
        errors += not good
        print("%-8s %-8s %-8s %-8s %12d %12d  %s%s" % (name, where[0], expected, result, timed[0], reference[0],
                                                       detail, "" if good else "  <- UNEXPECTED"))
        for message in failures:
            print("    %s" % message)

    # Checks outside the cases, and each run's verdict
    others = [(run, phase, message) for run in names for phase, message in runs[run]["failures"] if case_of(phase) is None]
    print()
    print("Other failed checks: %d" % len(others))
    for run, phase, message in others:
        print("  %s, %s: %s" % (run, phase, message))
    errors += len(others)
    failing_runs = set()
    if arguments.release == "1.4":
        failing_runs = {run for run in names for phase, _ in runs[run]["failures"]
                        if case_of(phase) is not None and CASES[case_of(phase)]["fails_on_14"]}
    for run in names:
        verdict = runs[run]["verdict"]
        wanted = "FAIL" if run in failing_runs else "PASS"
        if verdict != wanted:
            print("Run %s: %s, expected BENCH %s" % (run, "no verdict" if verdict is None else "BENCH " + verdict, wanted))
            errors += 1
    print("Runs with BENCH PASS: %d of %d" % (sum(1 for run in names if runs[run]["verdict"] == "PASS"), len(names)))

    print()
    print("RESULT %s" % ("PASS" if errors == 0 else "FAIL"))
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
