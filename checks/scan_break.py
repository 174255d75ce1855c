# ----------------------------------------------------------------------
# scan_break.py    Netlist copy with two scan inputs swapped
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import Netlist, trace


def place(text):
    chain, position = text.split(":")
    return int(chain), int(position)


def scan_input_span(text, instance):
    """Start and end of the net text in the instance's .SCD( ) pin."""
    match = re.search(r"^\s*sg13g2_sdf\S*\s+\\?" + re.escape(instance) + r"\s+\(", text, re.M)
    if match is None:
        sys.exit(f"scan_break: instance {instance} not found in the text")
    start = match.start()
    pin = text.find(".SCD(", start)
    end_of_instance = text.find(";", start)
    if pin < 0 or pin > end_of_instance:
        sys.exit(f"scan_break: instance {instance} has no SCD pin")
    first = pin + len(".SCD(")
    depth = 0
    last = first
    while True:
        character = text[last]
        if character == "\\":
            while not text[last].isspace():
                last += 1
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            if depth == 0:
                return first, last
            depth -= 1
        last += 1


def main():
    parser = argparse.ArgumentParser(description="Swap the scan inputs of two flops.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--swap", nargs=2, type=place, required=True, metavar="CHAIN:POSITION")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    flops = []
    for chain, position in args.swap:
        found = trace(netlist, chain)
        if found.fault or not 0 <= position < len(found.flops):
            sys.exit(f"scan_break: chain {chain} has no flop at position {position}")
        flops.append(found.flops[position])

    with open(args.netlist) as handle:
        text = handle.read()
    spans = sorted((scan_input_span(text, flop), flop) for flop in flops)
    (first_span, first_flop), (second_span, second_flop) = spans
    first_net = text[first_span[0]:first_span[1]]
    second_net = text[second_span[0]:second_span[1]]
    text = (text[:first_span[0]] + second_net + text[first_span[1]:second_span[0]]
            + first_net + text[second_span[1]:])
    with open(args.output, "w") as handle:
        handle.write(text)
    for (chain, position), flop in zip(args.swap, flops):
        print(f"scan input of chain {chain} flop {position} ({flop}) swapped")


if __name__ == "__main__":
    main()
