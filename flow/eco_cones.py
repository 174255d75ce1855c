#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_cones.py    Functional patch of a routed database from a netlist
# ----------------------------------------------------------------------
"""Plans a functional ECO and writes it as a layout script.

The fan-in cones of the changed registers are copied from the synthesis
of the patched RTL into the start database, up to registers, macros and
ports, which keep their names across synthesis runs. The start
database's old cones of those registers are swept where nothing else
reads them. New flops take their scan twin, an ungated clock leaf with
a free slot, a scan enable net with a free slot and a place in the
nearest chain of their clock domain.
"""

import argparse
import fnmatch
import math
import re
import sys
from collections import defaultdict

# ======================================================================
# Liberty and netlists
# ======================================================================


def read_liberty(paths):
    directions = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = None
        with open(path) as file:
            for line in file:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    cell_depth = depth
                match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(1)
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                depth += line.count('{') - line.count('}')
                if cell_depth is not None and depth <= cell_depth:
                    cell = None
                    pin = None
                    cell_depth = None
    return directions


# Names that the netlists write as escaped identifiers; the database
# keeps their brackets escaped, unlike those of a bus bit.
ESCAPED = set()


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:].strip()
        ESCAPED.add(name)
    return name.strip()


def database_name(name):
    if name in ESCAPED:
        return name.replace('[', '\\[').replace(']', '\\]')
    return name


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.ports = {}
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        body = text[text.index(';') + 1:text.rindex('endmodule')]
        for statement in self.statements(body):
            self.read_statement(statement)
        self.loads = defaultdict(list)
        self.driver = {}

    @staticmethod
    def statements(body):
        statement = []
        escaped = False
        for character in body:
            if escaped:
                statement.append(character)
                if character.isspace():
                    escaped = False
                continue
            if character == '\\':
                escaped = True
            if character == ';':
                yield ''.join(statement).strip()
                statement = []
            else:
                statement.append(character)

    def read_statement(self, statement):
        words = statement.split(None, 1)
        if not words:
            return
        kind = words[0]
        if kind in ('input', 'output', 'inout'):
            rest = words[1]
            match = re.match(r'\[(\d+):(\d+)\]\s*(.*)', rest)
            names = match.group(3) if match else rest
            for name in names.split(','):
                name = clean(name)
                if match:
                    high, low = int(match.group(1)), int(match.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f'{name}[{bit}]'] = kind
                else:
                    self.ports[name] = kind
            return
        if kind in ('wire', 'assign', 'reg'):
            if kind == 'assign':
                raise SystemExit(f'eco: assign statements are not read: {statement[:80]}')
            return
        match = re.match(r'(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            raise SystemExit(f'eco: unread statement: {statement[:120]}')
        cell, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*((?:\\\S+\s)|[^)]*?)\s*\)', connections):
            net = clean(net)
            if net:
                pins[pin] = net
        self.instances[name] = (cell, pins)

    def connect(self, directions):
        for name, (cell, pins) in self.instances.items():
            cell_pins = directions.get(cell)
            if cell_pins is None:
                raise SystemExit(f'eco: no Liberty view of {cell} ({name})')
            for pin, net in pins.items():
                if re.fullmatch(r"\d+'[bh][0-9a-fA-FxX]+", net):
                    raise SystemExit(f'eco: constant on {name}/{pin}')
                if cell_pins.get(pin) == 'output':
                    if net in self.driver:
                        raise SystemExit(f'eco: net {net} has two drivers')
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def read_def_places(path):
    places = {}
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if not inside:
                continue
            match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
            if match:
                name = match.group(1).replace('\\', '')
                places[name] = (match.group(2), int(match.group(4)), int(match.group(5)))
    return places


# ======================================================================
# Cell kinds
# ======================================================================


def is_flop(cell):
    return re.match(r'sg13g2_s?dfrbp', cell) is not None


def is_clock_gate(cell):
    return re.match(r'sg13g2_s?lgcp', cell) is not None


def is_tie(cell):
    return cell in ('sg13g2_tiehi', 'sg13g2_tielo')


def is_macro(cell):
    return cell.startswith('RM_')


def is_antenna(cell):
    return cell.startswith('sg13g2_antenna')


# ======================================================================
# Planning
# ======================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--new', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--start', required=True, help='netlist written from the start database')
    parser.add_argument('--def', dest='def_file', required=True, help='DEF of the start database')
    parser.add_argument('--lib', action='extend', nargs='+', required=True)
    parser.add_argument('--registers', nargs='+', required=True, help='patterns of changed registers')
    parser.add_argument('--near', action='extend', nargs='+', default=[],
                        help='PATTERN=INSTANCE: new flops matching PATTERN go beside INSTANCE, %%s for the bit')
    parser.add_argument('--scan-twins', nargs='+', required=True, help='CELL=SCAN_CELL pairs')
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--leaf-limit', type=int, default=8)
    parser.add_argument('--enable-limit', type=int, default=8)
    parser.add_argument('--fanout-limit', type=int, default=8)
    parser.add_argument('--prefix', default='eco_mask')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--chains-in', required=True, help='scan chain report of the start database')
    parser.add_argument('--chains-out', required=True)
    args = parser.parse_args()

    directions = read_liberty(args.lib)
    new = Netlist(args.new)
    new.connect(directions)
    start = Netlist(args.start)
    start.connect(directions)
    places = read_def_places(args.def_file)
    twins = dict(pair.split('=') for pair in args.scan_twins)
    report = []

    # Changed registers
    changed = sorted(name for name, (cell, _) in new.instances.items()
                     if is_flop(cell) and any(fnmatch.fnmatchcase(name, p) for p in args.registers))
    if not changed:
        raise SystemExit('eco: no register matches ' + ' '.join(args.registers))
    added_flops = [name for name in changed if name not in start.instances]
    kept_flops = [name for name in changed if name in start.instances]
    report.append(f'changed registers  {len(changed)}  ({len(kept_flops)} kept, {len(added_flops)} new)')

    # Port nets as the start database sees them: behind an input buffer
    def start_port_net(port):
        loads = start.loads.get(port, [])
        buffers = [(inst, pin) for inst, pin in loads
                   if re.match(r'sg13g2_buf_', start.instances[inst][0])]
        if len(loads) == 1 and buffers:
            inst = buffers[0][0]
            return start.instances[inst][1]['X']
        return port

    # ------------------------------------------------------------------
    # Cones of the changed registers, copied from the new netlist
    # ------------------------------------------------------------------

    new_cells = {}        # name -> (cell, {pin: net})
    new_nets = set()
    net_map = {}          # new netlist net -> start net or new net
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f'{args.prefix}_{kind}_{counter[0]}'

    for name in added_flops:
        q_net = new.instances[name][1]['Q']
        net_map[q_net] = q_net
        new_nets.add(q_net)
        if q_net in start.driver or q_net in start.loads:
            raise SystemExit(f'eco: net {q_net} exists in the start database')

    def function(cell):
        return re.sub(r'_\d+$', '', cell)

    start_gates = {}
    for inst, (cell, pins) in start.instances.items():
        if is_flop(cell) or is_macro(cell) or is_clock_gate(cell) or is_tie(cell) or is_antenna(cell):
            continue
        if not re.match(r'sg13g2_', cell) or re.match(r'sg13g2_(fill|decap)', cell):
            continue
        outputs = [p for p in pins if directions[cell].get(p) == 'output']
        if len(outputs) != 1:
            continue
        inputs = tuple(sorted((p, n) for p, n in pins.items() if p != outputs[0]))
        start_gates.setdefault((function(cell), inputs), pins[outputs[0]])
    reused = []

    def map_net(net, depth=0):
        if net in net_map:
            return net_map[net]
        if depth > 200:
            raise SystemExit(f'eco: cone too deep at {net}')
        if net in new.ports:
            mapped = start_port_net(net)
            net_map[net] = mapped
            return mapped
        if net not in new.driver:
            raise SystemExit(f'eco: net {net} has no driver in the new netlist')
        inst, pin = new.driver[net]
        cell, pins = new.instances[inst]
        if is_flop(cell) or is_macro(cell):
            if inst not in start.instances:
                raise SystemExit(f'eco: {inst} of the cone is not in the start database')
            start_net = start.instances[inst][1].get(pin)
            if start_net is None:
                raise SystemExit(f'eco: {inst}/{pin} is unconnected in the start database')
            net_map[net] = start_net
            return start_net
        if is_clock_gate(cell):
            raise SystemExit(f'eco: clock gate {inst} in a data cone')
        inputs = {}
        output_pin = None
        for cell_pin, cell_net in pins.items():
            if directions[cell].get(cell_pin) == 'output':
                if cell_net != net:
                    raise SystemExit(f'eco: {inst} has two outputs')
                output_pin = cell_pin
            else:
                inputs[cell_pin] = map_net(cell_net, depth + 1)
        if net in net_map:
            return net_map[net]

        # A gate of the same function on the same nets serves as it is,
        # if it is already in the start database or copied before.
        key = (function(cell), tuple(sorted(inputs.items())))
        if key in start_gates and len(start.loads.get(start_gates[key], [])) < args.fanout_limit - 1:
            net_map[net] = start_gates[key]
            reused.append(start_gates[key])
            return start_gates[key]
        copy = fresh('cell')
        out_net = fresh('net')
        net_map[net] = out_net
        new_nets.add(out_net)
        new_cells[copy] = (cell, dict(inputs, **{output_pin: out_net}))
        start_gates[key] = out_net
        return out_net

    d_nets = {}
    for name in changed:
        d_nets[name] = map_net(new.instances[name][1]['D'])

    # Start nets that the copies load beyond the fanout limit get a
    # buffer for the new loads.
    added_loads = defaultdict(list)
    for cell_name, (cell, pins) in new_cells.items():
        for pin, net in pins.items():
            if directions[cell].get(pin) != 'output' and (net in start.driver or net in start.ports):
                added_loads[net].append((cell_name, pin))
    for name in added_flops:
        net = d_nets[name]
        if net in start.driver:
            added_loads[net].append((name, 'D'))
    buffered = 0
    for net, loads in sorted(added_loads.items()):
        existing = len(start.loads.get(net, []))
        if existing + len(loads) <= args.fanout_limit:
            continue
        if existing + 1 > args.fanout_limit:
            raise SystemExit(f'eco: net {net} has {existing} loads and no room for a buffer')
        buffer = fresh('cell')
        buffer_net = fresh('net')
        new_nets.add(buffer_net)
        new_cells[buffer] = ('sg13g2_buf_2', {'A': net, 'X': buffer_net})
        for cell_name, pin in loads:
            if cell_name in new_cells:
                new_cells[cell_name][1][pin] = buffer_net
            else:
                d_nets[cell_name] = buffer_net
        buffered += 1
    # Copied nets keep the synthesis's fanout, which the layout's repair
    # would have split: loads beyond the limit go to added buffers.
    copy_loads = defaultdict(list)
    for cell_name, (cell, pins) in new_cells.items():
        for pin, net in pins.items():
            if directions[cell].get(pin) != 'output' and net in new_nets:
                copy_loads[net].append((cell_name, pin))
    for name in changed:
        if d_nets[name] in new_nets:
            copy_loads[d_nets[name]].append((name, 'D'))
    for net, loads in sorted(copy_loads.items()):
        if len(loads) <= args.fanout_limit:
            continue
        loads.sort()
        groups = [loads[i:i + args.fanout_limit - 1] for i in range(0, len(loads), args.fanout_limit - 1)]
        if len(groups) > args.fanout_limit:
            raise SystemExit(f'eco: net {net} has {len(loads)} loads')
        for group in groups[1:]:
            buffer = fresh('cell')
            buffer_net = fresh('net')
            new_nets.add(buffer_net)
            new_cells[buffer] = ('sg13g2_buf_2', {'A': net, 'X': buffer_net})
            for cell_name, pin in group:
                if cell_name in new_cells:
                    new_cells[cell_name][1][pin] = buffer_net
                else:
                    d_nets[cell_name] = buffer_net
            buffered += 1

    report.append(f'cone cells copied  {len(new_cells)}, start gates reused {len(set(reused))}, '
                  f'buffers for fanout {buffered}')
    kinds = defaultdict(int)
    for cell, _ in new_cells.values():
        kinds[cell] += 1
    for cell in sorted(kinds):
        report.append(f'  {cell:24s} {kinds[cell]}')

    # ------------------------------------------------------------------
    # Old cones swept
    # ------------------------------------------------------------------

    removed_loads = defaultdict(set)
    for name in kept_flops:
        removed_loads[start.instances[name][1]['D']].add((name, 'D'))

    def live_loads(net, dead):
        return [(inst, pin) for inst, pin in start.loads.get(net, [])
                if (inst, pin) not in removed_loads[net] and inst not in dead
                and not is_antenna(start.instances[inst][0])]

    dead = set()
    frontier = list(removed_loads)
    while frontier:
        net = frontier.pop()
        if net in start.ports or live_loads(net, dead):
            continue
        if net not in start.driver:
            continue
        inst, _ = start.driver[net]
        cell, pins = start.instances[inst]
        if is_flop(cell) or is_macro(cell) or is_clock_gate(cell) or inst in dead:
            continue
        outputs = [n for p, n in pins.items() if directions[cell].get(p) == 'output']
        if any(live_loads(n, dead) or n in start.ports for n in outputs):
            continue
        dead.add(inst)
        for pin, input_net in pins.items():
            if directions[cell].get(pin) != 'output':
                frontier.append(input_net)
    dead_antennas = set()
    for inst in dead:
        for pin, net in start.instances[inst][1].items():
            if directions[start.instances[inst][0]].get(pin) == 'output':
                for load, _ in start.loads.get(net, []):
                    if is_antenna(start.instances[load][0]):
                        dead_antennas.add(load)
    for name in kept_flops:
        net = start.instances[name][1]['D']
        if not live_loads(net, dead):
            for load, _ in start.loads.get(net, []):
                if is_antenna(start.instances[load][0]):
                    dead_antennas.add(load)
    report.append(f'start cells swept  {len(dead)} gates, {len(dead_antennas)} antenna diodes')

    # ------------------------------------------------------------------
    # Clock leaves, scan enables and ties of the new flops
    # ------------------------------------------------------------------

    def place_of(inst):
        if inst in places:
            return places[inst][1], places[inst][2]
        return None

    def ungated_root(net, limit=64):
        for _ in range(limit):
            if net == args.clock:
                return True
            if net in start.ports or net not in start.driver:
                return False
            inst, _ = start.driver[net]
            cell, pins = start.instances[inst]
            if not re.match(r'sg13g2_(buf|inv)_', cell):
                return False
            net = pins['A']
        return False

    leaves = {}
    for net, loads in start.loads.items():
        if net not in start.driver:
            continue
        cell = start.instances[start.driver[net][0]][0]
        if not re.match(r'sg13g2_buf_', cell):
            continue
        sinks = [(inst, pin) for inst, pin in loads if pin == 'CLK']
        if not sinks or len(sinks) != len(loads):
            continue
        if not all(is_flop(start.instances[inst][0]) for inst, _ in sinks):
            continue
        if ungated_root(net):
            leaves[net] = len(sinks)

    enables = {}
    scan_en_loads = defaultdict(int)
    for name, (cell, pins) in start.instances.items():
        if 'SCE' in pins:
            scan_en_loads[pins['SCE']] += 1
    for net, count in scan_en_loads.items():
        enables[net] = len(start.loads[net])

    def centre(insts):
        points = [place_of(i) for i in insts if place_of(i)]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def net_centre(net):
        insts = [i for i, _ in start.loads.get(net, [])]
        if net in start.driver:
            insts.append(start.driver[net][0])
        return centre(insts)

    targets = {}
    for name in added_flops:
        target = None
        for rule in args.near:
            pattern, beside = rule.split('=')
            match = re.fullmatch(pattern, name)
            if match:
                beside = match.expand(beside)
                if beside not in places:
                    raise SystemExit(f'eco: {beside} is not placed in the start database')
                target = place_of(beside)
                break
        if target is None:
            raise SystemExit(f'eco: no --near rule for {name}')
        targets[name] = target

    def distance(a, b):
        return math.hypot(a[0] - b[0], a[1] - b[1])

    leaf_of = {}
    leaf_use = defaultdict(int)
    leaf_centres = {net: net_centre(net) for net in leaves}
    for name in added_flops:
        choices = sorted((distance(targets[name], leaf_centres[net]), net) for net in leaves
                         if leaves[net] + leaf_use.get(net, 0) < args.leaf_limit)
        if not choices:
            raise SystemExit('eco: no ungated clock leaf has a free slot')
        leaf_of[name] = choices[0][1]
        leaf_use[choices[0][1]] += 1

    enable_of = {}
    enable_use = defaultdict(int)
    enable_centres = {net: net_centre(net) for net in enables}
    for name in added_flops:
        choices = sorted((distance(targets[name], enable_centres[net]), net) for net in enables
                         if enables[net] + enable_use.get(net, 0) < args.enable_limit)
        if not choices:
            raise SystemExit('eco: no scan enable net has a free slot')
        enable_of[name] = choices[0][1]
        enable_use[choices[0][1]] += 1

    report.append('clock leaves of the new flops')
    for net in sorted(leaf_use):
        report.append(f'  {net:40s} {leaves[net]} sinks + {leaf_use[net]}')
    report.append('scan enable nets of the new flops')
    for net in sorted(enable_use):
        report.append(f'  {net:40s} {enables[net]} sinks + {enable_use[net]}')

    # ------------------------------------------------------------------
    # Scan chains of the start database
    # ------------------------------------------------------------------

    def next_in_chain(net):
        for inst, pin in start.loads.get(net, []):
            if pin == 'SCD':
                return inst
        for inst, pin in start.loads.get(net, []):
            cell = start.instances[inst][0]
            if re.match(r'sg13g2_(buf|inv|dlygate)', cell):
                pins = start.instances[inst][1]
                found = next_in_chain(pins.get('X') or pins.get('Y'))
                if found:
                    return found
        return None

    chains = []
    index = 0
    while f'scan_in[{index}]' in start.ports:
        chain = []
        net = f'scan_in[{index}]'
        while True:
            inst = next_in_chain(net)
            if inst is None:
                break
            chain.append(inst)
            net = start.instances[inst][1]['Q']
        chains.append(chain)
        index += 1
    lines = open(args.chains_in).read().splitlines()
    counts = {}
    for line in lines:
        match = re.match(r'chain (\d+)\s+(\S+)\s+(\d+) flops', line)
        if match:
            counts[int(match.group(1))] = (match.group(2), int(match.group(3)))
    for number, chain in enumerate(chains):
        if counts.get(number, (None, -1))[1] != len(chain):
            raise SystemExit(f'eco: chain {number} has {len(chain)} flops, the report {counts.get(number)}')

    # The link whose two flops lie nearest the new flops' centre, with
    # the second flop's scan input straight on the first one's output
    flop_centre = (sum(t[0] for t in targets.values()) / len(targets),
                   sum(t[1] for t in targets.values()) / len(targets))
    best = None
    for number, chain in enumerate(chains):
        if counts[number][0] != args.clock:
            continue
        for first, second in zip(chain, chain[1:]):
            if start.instances[second][1]['SCD'] != start.instances[first][1]['Q']:
                continue
            cost = distance(place_of(first), flop_centre) + distance(place_of(second), flop_centre)
            if best is None or cost < best[0]:
                best = (cost, number, first, second)
    _, chain_number, link_first, link_second = best

    # New flops ordered by nearest neighbour from the link's first flop
    order = []
    position = place_of(link_first)
    remaining = list(added_flops)
    while remaining:
        remaining.sort(key=lambda name: (distance(position, targets[name]), name))
        order.append(remaining.pop(0))
        position = targets[order[-1]]
    report.append(f'scan chain {chain_number}: {len(order)} flops between {link_first} and {link_second}')

    with open(args.chains_out, 'w') as file:
        for line in lines:
            match = re.match(r'chain (\d+)\s+(\S+)\s+(\d+) flops', line)
            if match and int(match.group(1)) == chain_number:
                line = f'chain {chain_number}  {match.group(2):8s} {int(match.group(3)) + len(order):6d} flops'
            file.write(line + '\n')

    # Ties: one tie-high cell for the flops of each leaf
    ties = {}
    for net in sorted(leaf_use):
        ties[net] = (fresh('tie'), fresh('net'))

    # ------------------------------------------------------------------
    # Places: new flops beside their targets, gates at their pins' centre
    # ------------------------------------------------------------------

    position_of = {}
    for name in added_flops:
        position_of[name] = targets[name]
    for net, (tie, _) in ties.items():
        flops = [name for name in added_flops if leaf_of[name] == net]
        position_of[tie] = (sum(targets[f][0] for f in flops) / len(flops),
                            sum(targets[f][1] for f in flops) / len(flops))

    new_driver = {}
    new_loads = defaultdict(list)
    for cell_name, (cell, pins) in new_cells.items():
        for pin, net in pins.items():
            if directions[cell].get(pin) == 'output':
                new_driver[net] = cell_name
            else:
                new_loads[net].append(cell_name)
    for name in changed:
        new_loads[d_nets[name]].append(name)
    for name in added_flops:
        new_driver[new.instances[name][1]['Q']] = name

    def known(inst):
        if inst in position_of:
            return position_of[inst]
        return place_of(inst)

    for _ in range(30):
        for cell_name, (cell, pins) in sorted(new_cells.items()):
            points = []
            for pin, net in pins.items():
                if directions[cell].get(pin) == 'output':
                    points += [known(i) for i in new_loads.get(net, []) + [i for i, _ in start.loads.get(net, [])]]
                else:
                    driver = new_driver.get(net) or start.driver.get(net, (None,))[0]
                    points.append(known(driver) if driver else None)
            points = [p for p in points if p]
            if points:
                position_of[cell_name] = (sum(p[0] for p in points) / len(points),
                                          sum(p[1] for p in points) / len(points))
    for cell_name in new_cells:
        if cell_name not in position_of:
            raise SystemExit(f'eco: no place for {cell_name}')

    # ------------------------------------------------------------------
    # Layout script
    # ------------------------------------------------------------------

    def tcl(name):
        return '{' + database_name(name) + '}'

    out = []
    out.append('# Generated by flow/eco_cones.py; the edits of the functional ECO')
    out.append('set eco_added {}')
    out.append('set eco_removed {}')
    out.append('set eco_touched {}')
    for net in sorted(new_nets | {n for _, n in ties.values()}):
        out.append(f'eco_net {tcl(net)}')
    for net, (tie, tie_net) in sorted(ties.items()):
        x, y = position_of[tie]
        out.append(f'eco_cell {tcl(tie)} sg13g2_tiehi {x:.0f} {y:.0f} {{L_HI {tcl(tie_net)}}}')
    for cell_name, (cell, pins) in sorted(new_cells.items()):
        x, y = position_of[cell_name]
        pairs = ' '.join(f'{p} {tcl(n)}' for p, n in sorted(pins.items()))
        out.append(f'eco_cell {tcl(cell_name)} {cell} {x:.0f} {y:.0f} {{{pairs}}}')
    previous = start.instances[link_first][1]['Q']
    for name in order:
        cell = twins[new.instances[name][0]]
        x, y = position_of[name]
        pins = {
            'D': d_nets[name],
            'Q': new.instances[name][1]['Q'],
            'CLK': leaf_of[name],
            'RESET_B': ties[leaf_of[name]][1],
            'SCE': enable_of[name],
            'SCD': previous,
        }
        previous = pins['Q']
        pairs = ' '.join(f'{p} {tcl(n)}' for p, n in sorted(pins.items()))
        out.append(f'eco_cell {tcl(name)} {cell} {x:.0f} {y:.0f} {{{pairs}}}')
    out.append(f'eco_rewire {tcl(link_second)} SCD {tcl(previous)}')
    for name in kept_flops:
        out.append(f'eco_rewire {tcl(name)} D {tcl(d_nets[name])}')
    for inst in sorted(dead | dead_antennas):
        out.append(f'eco_remove {tcl(inst)}')
    with open(args.tcl, 'w') as file:
        file.write('\n'.join(out) + '\n')

    report.append(f'cells added        {len(new_cells) + len(added_flops) + len(ties)}')
    report.append(f'cells removed      {len(dead) + len(dead_antennas)}')
    with open(args.report, 'w') as file:
        file.write('\n'.join(report) + '\n')
    print('\n'.join(report))


if __name__ == '__main__':
    sys.exit(main())
