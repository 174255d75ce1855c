# ----------------------------------------------------------------------
# scan_chains.py    Scan chains traced through a gate netlist
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP  = re.compile(r"^sg13g2_sdf")
BUFFER     = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER   = re.compile(r"^sg13g2_inv_")
CHAINS     = 8

# ======================================================================
# Netlist
# ======================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Netlist:
    """Instances and assigns of a flat netlist."""

    def __init__(self, path):
        self.cells    = {}                   # instance: cell name
        self.pins     = {}                   # instance: {pin: net}
        self.loads    = defaultdict(list)    # net: [(instance, pin)]
        self.aliases  = defaultdict(list)    # net: [nets assigned from it]
        self.outputs  = set()
        with open(path) as handle:
            self.parse(list(tokens(handle.read())))

    def parse(self, words):
        statement = []
        for word in words:
            if word != ";":
                statement.append(word)
                continue
            self.statement(statement)
            statement = []

    def statement(self, words):
        if not words:
            return
        head = words[0]
        if head == "module":
            return
        if head == "endmodule":
            words = words[1:]
            if not words:
                return
            head = words[0]
        if head == "output":
            self.declare_outputs(words[1:])
            return
        if head in ("input", "wire", "inout"):
            return
        if head == "assign":
            equal = words.index("=")
            target = self.net(words[1:equal])
            source = self.net(words[equal + 1:])
            self.aliases[source].append(target)
            return
        cell, name = words[0], words[1]
        self.cells[name] = cell
        pins = {}
        index = 3
        while index < len(words):
            if words[index] == "." and index + 2 < len(words):
                pin = words[index + 1]
                depth = 0
                start = index + 3
                end = start
                while end < len(words):
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                net = self.net(words[start:end])
                if net is not None:
                    pins[pin] = net
                    self.loads[net].append((name, pin))
                index = end + 1
            else:
                index += 1
        self.pins[name] = pins

    def declare_outputs(self, words):
        width = None
        for position, word in enumerate(words):
            if word == "[":
                width = (int(words[position + 1]), int(words[position + 3]))
            elif re.match(r"^[A-Za-z_]", word) and (position == 0 or words[position - 1] in ("]", ",")):
                if width:
                    high, low = width
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.outputs.add(f"{word}[{bit}]")
                else:
                    self.outputs.add(word)

    @staticmethod
    def net(words):
        if not words:
            return None
        text = "".join(words)
        if text.startswith("{"):
            return None
        return text

# ======================================================================
# Tracing
# ======================================================================

class Chain:
    def __init__(self, index):
        self.index  = index
        self.flops  = []
        self.invert = 0
        self.end    = None
        self.fault  = None


def next_hop(netlist, net):
    """Scan data inputs and scan outputs reached from a net through
    buffers, inverters and assigns, each with its inversion."""
    reached = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, invert = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out[") and current in netlist.outputs:
            reached.append(("port", current, invert))
        for alias in netlist.aliases.get(current, []):
            stack.append((alias, invert))
        for instance, pin in netlist.loads.get(current, []):
            cell = netlist.cells[instance]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                reached.append(("flop", instance, invert))
            elif BUFFER.match(cell) and pin == "A":
                stack.append((netlist.pins[instance].get("X"), invert))
            elif INVERTER.match(cell) and pin == "A":
                stack.append((netlist.pins[instance].get("Y"), invert ^ 1))
    return reached


def trace(netlist, index):
    chain = Chain(index)
    port  = f"scan_out[{index}]"
    net   = f"scan_in[{index}]"
    invert = 0
    visited = set()
    while True:
        reached = next_hop(netlist, net)
        if not reached:
            last = chain.flops[-1] if chain.flops else net
            chain.fault = f"ends at {last} without reaching {port}"
            break
        if len(reached) > 1:
            names = ", ".join(name for _, name, _ in reached[:4])
            chain.fault = f"splits after {len(chain.flops)} flops into {names}"
            break
        kind, name, hop_invert = reached[0]
        invert ^= hop_invert
        if kind == "port":
            chain.end = name
            if name != port:
                chain.fault = f"reaches {name} instead of {port}"
            break
        if name in visited:
            chain.fault = f"loops back to {name}"
            break
        visited.add(name)
        chain.flops.append(name)
        net = netlist.pins[name].get("Q")
        if net is None:
            chain.fault = f"flop {name} has no Q net"
            break
    chain.invert = invert
    return chain


def stitch_report(path):
    """Chain lengths written by the stitch step, by chain index."""
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(3))
    return lengths

# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description="Trace scan chains through a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--report", help="chain lengths written by the stitch step")
    parser.add_argument("--plusargs", help="write the expected lengths and inversions for the bench")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    # Spare flops join no chain, with their scan pins tied.
    flop_count = sum(1 for name, cell in netlist.cells.items()
                     if SCAN_FLOP.match(cell) and not name.lstrip("\\").startswith("spare_"))
    spare_count = sum(1 for name, cell in netlist.cells.items()
                      if SCAN_FLOP.match(cell) and name.lstrip("\\").startswith("spare_"))
    chains = [trace(netlist, index) for index in range(CHAINS)]
    stitched = stitch_report(args.report) if args.report else {}
    if args.report and sorted(stitched) != list(range(CHAINS)):
        sys.exit(f"scan_chains: {args.report} does not list chains 0 to {CHAINS - 1}")

    # Traced against stitched
    print(f"{'chain':<7}{'traced':>8}{'stitched':>10}{'inverted':>10}  state")
    traced_total = 0
    agree = True
    for chain in chains:
        expected = stitched.get(chain.index)
        state = chain.fault or "complete"
        if chain.fault is None and expected is not None and expected != len(chain.flops):
            state = "length differs"
        if state != "complete":
            agree = False
        traced_total += len(chain.flops) if chain.fault is None else 0
        print(f"{chain.index:<7}{len(chain.flops):>8}{expected if expected is not None else '-':>10}"
              f"{chain.invert:>10}  {state}")
    print(f"scan flops {flop_count}, on complete chains {traced_total}, spare flops {spare_count} left out")
    if traced_total != flop_count:
        agree = False

    # The bench expects the stitched lengths where the stitch step wrote
    # them, so a broken netlist is judged against the intended chains.
    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            for chain in chains:
                length = stitched.get(chain.index, len(chain.flops))
                handle.write(f"+length{chain.index}={length} +invert{chain.index}={chain.invert}\n")

    print("chains traced" if agree else "chains differ from the stitched ones")


if __name__ == "__main__":
    main()
