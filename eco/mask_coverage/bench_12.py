#!/usr/bin/env python3
# ----------------------------------------------------------------------
# bench_12.py    Mask coverage cases in the bench's run logs
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

LOADED   = re.compile(r"^\[\d+\] (\w+): case (\w+): \d+ render posts")
FAILED   = re.compile(r'^CHECK FAILED test=(\w+) cycle=\d+ phase="([^"]*)": (.*)$')
PIXELS   = re.compile(r"(\d+) of 4096 pixels differ from window\.hex of case (\w+)")
PIXEL    = re.compile(r"^\[\d+\] \w+: (\w+) window: pixel \((\d+),(\d+)\) shade (\w+), expected (\w+)")
READING  = re.compile(r"release 1\.2 reading\s+(\d+) window pixels differ")
FINISHED = re.compile(r"^BENCH (PASS|FAIL)")


# ======================================================================
# Inputs
# ======================================================================

def event_cases(cases):
    """Cases with events and the pixels by which the release 1.2 reading differs."""
    predicted = {}
    for name in sorted(os.listdir(cases)):
        folder = os.path.join(cases, name)
        if not os.path.exists(os.path.join(folder, "events.hex")):
            continue
        with open(os.path.join(folder, "case.txt")) as handle:
            match = READING.search(handle.read())
        if match is None:
            raise SystemExit(f"bench_12: {name}/case.txt gives no release 1.2 reading")
        predicted[name] = int(match.group(1))
    if not predicted:
        raise SystemExit(f"bench_12: no case with events in {cases}")
    return predicted


def read_runs(runs):
    results = dict(runs=[], loaded={}, failures=[], pixels={}, first={}, unfinished=[], passed=[])
    logs = sorted(name for name in os.listdir(runs) if name.endswith(".log"))
    if not logs:
        raise SystemExit(f"bench_12: no run logs in {runs}")
    for log in logs:
        run = log[:-4]
        results["runs"].append(run)
        finished = False
        with open(os.path.join(runs, log)) as handle:
            for line in handle:
                line = line.rstrip("\n")
                if match := LOADED.match(line):
                    results["loaded"][match.group(2)] = run
                elif match := FAILED.match(line):
                    results["failures"].append((run, match.group(2), match.group(3)))
                    if pixels := PIXELS.search(match.group(3)):
                        results["pixels"][pixels.group(2)] = int(pixels.group(1))
                elif match := PIXEL.match(line):
                    name = match.group(1)
                    if name not in results["first"]:
                        x, y = int(match.group(2)), int(match.group(3))
                        results["first"][name] = "word %d (%d,%d) reads %s, expected %s" % (
                            64 * y + x, x, y, match.group(4), match.group(5))
                elif match := FINISHED.match(line):
                    finished = True
                    if match.group(1) == "PASS":
                        results["passed"].append(run)
        if not finished:
            results["unfinished"].append(run)
    return results


# ======================================================================
# Summary
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description="Mask coverage cases in the bench's run logs")
    parser.add_argument("runs", help="folder of run logs, one a run")
    parser.add_argument("--cases", default="tests/cases", help="case folders")
    parser.add_argument("--rtl", choices=("1.2", "1.3"), required=True,
                        help="RTL the runs used; on 1.2 a case fails by its release 1.2 reading")
    arguments = parser.parse_args()

    predicted = event_cases(arguments.cases)
    results = read_runs(arguments.runs)
    errors = 0

    print("Mask coverage cases on the release %s RTL" % arguments.rtl)
    print()
    print("%-18s %-13s %-8s %-8s %6s %9s  %s" % ("case", "run", "expected", "result", "pixels",
                                               "predicted", "first differing word"))
    for name, reading in predicted.items():
        run = results["loaded"].get(name, "-")
        failures = [f for f in results["failures"] if f[1].startswith(name + " ")]
        expected = "fail" if arguments.rtl == "1.2" and reading > 0 else "pass"
        pixels = results["pixels"].get(name, 0)
        if run == "-":
            result = "not run"
        else:
            result = "fail" if failures else "pass"

        # A failing case must differ only in its window, by the predicted pixels
        good = result == expected
        if good and expected == "fail":
            good = pixels == reading and all(PIXELS.search(f[2]) for f in failures)
        errors += not good
        print("%-18s %-13s %-8s %-8s %6d %9d  %s%s"
              % (name, run, expected, result, pixels, reading if arguments.rtl == "1.2" else 0,
                 results["first"].get(name, "-"), "" if good else "  <- UNEXPECTED"))

    # Checks outside the cases
    others = [f for f in results["failures"] if not any(f[1].startswith(name + " ") for name in predicted)]
    print()
    print("Other failed checks: %d" % len(others))
    for run, phase, message in others:
        print("  %s, %s: %s" % (run, phase, message))
    for run in results["unfinished"]:
        print("Run %s did not finish" % run)
    errors += len(others) + len(results["unfinished"])

    # On the patched RTL every run passes as a whole
    if arguments.rtl == "1.3":
        failed = [run for run in results["runs"] if run not in results["passed"]]
        print("Runs without BENCH PASS: %s" % (" ".join(failed) if failed else "none"))
        errors += len(failed)

    print()
    print("RESULT %s" % ("PASS" if errors == 0 else "FAIL"))
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
