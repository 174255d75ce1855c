#!/usr/bin/env python3
# ----------------------------------------------------------------------
# reclock.py    Moves a flop onto another flop's clock net
# ----------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", required=True, help="flop whose clock pin moves")
    parser.add_argument("--like", required=True, help="flop whose clock net it takes")
    args = parser.parse_args()

    text = open(args.netlist).read()

    def clock_pin(name):
        escaped = re.escape("\\" + name + " ") if not re.fullmatch(r"\w+", name) else re.escape(name) + r"\s"
        match = re.search(r"\s" + escaped + r"\s*\((.*?)\);", text, re.S)
        if not match:
            sys.exit("reclock: no instance %s" % name)
        pin = re.search(r"\.CLK\(([^)]*)\)", match.group(1))
        if not pin:
            sys.exit("reclock: %s has no CLK pin" % name)
        return match.start(1) + pin.start(1), match.start(1) + pin.end(1)

    start, end = clock_pin(args.like)
    net = text[start:end]
    start, end = clock_pin(args.instance)
    print("reclock: %s from %s to %s" % (args.instance, text[start:end].strip(), net.strip()))
    with open(args.output, "w") as file:
        file.write(text[:start] + net + text[end:])


if __name__ == "__main__":
    main()
