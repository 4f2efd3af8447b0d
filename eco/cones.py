"""Plan a functional ECO from two synthesized netlists: cones of changed registers, named as the database names them.

Usage: cones.py --start START.v --new NEW.v --lef LEF... --changed PATTERN... --plan PLAN.tcl --report REPORT.txt
"""
import argparse
import fnmatch
import hashlib
import re
import sys

sys.setrecursionlimit(1000000)

INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)')
PORT = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;', re.M)


def fail(message):
    print(f'FAIL eco_cones: {message}')
    sys.exit(1)


def read_lef_pins(paths):
    """direction of each pin of each macro, from the LEF files"""
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    pins.setdefault(macro, {})
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    pins[macro][pin] = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
    return pins


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    high, low = int(msb), int(lsb)
    step = 1 if high >= low else -1
    return [f'{name}[{index}]' for index in range(low, high + step, step)]


class Netlist:
    def __init__(self, path, lef):
        text = open(path).read()
        body = text[text.index(');') + 2:]
        self.inputs, self.outputs = set(), set()
        for direction, msb, lsb, name in PORT.findall(body):
            target = self.inputs if direction == 'input' else self.outputs
            target.update(bits(name, msb or None, lsb or None))
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for master, name, pins in INSTANCE.findall(body):
            if master in ('wire', 'input', 'output', 'module', 'assign'):
                continue
            name = name[1:] if name.startswith('\\') else name
            if master not in lef:
                fail(f'{path}: cell {master} of {name} is in no LEF')
            connections = {}
            for pin, net in PIN.findall(pins):
                if net.startswith('{'):
                    members = [member.strip() for member in net[1:-1].split(',')]
                    for index, member in enumerate(reversed(members)):
                        connections[f'{pin}[{index}]'] = member
                elif pin not in lef.get(master, {}) and f'{pin}[0]' in lef.get(master, {}):
                    connections[f'{pin}[0]'] = net
                else:
                    connections[pin] = net
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                direction = lef[master].get(pin)
                if direction is None:
                    fail(f'{path}: {master} has no pin {pin}')
                if direction == 'OUTPUT':
                    if net in self.driver:
                        fail(f'{path}: net {net} has two drivers')
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.lef = lef
        self.memo = {}
        self.support_memo = {}

    def kind(self, name):
        master = self.cells[name][0]
        if master.startswith(('DFF', 'SDF')):
            return 'register'
        if master.startswith('ICG'):
            return 'gate'
        if master.startswith('fakeram'):
            return 'macro'
        if master.startswith('TIE'):
            return 'tie'
        return 'logic'

    def inputs_of(self, name):
        master, connections = self.cells[name]
        return sorted((pin, net) for pin, net in connections.items()
                      if self.lef[master][pin] != 'OUTPUT')


    def support(self, net):
        """the leaves of the net's fan-in cone, memoized, by an explicit stack"""
        memo = self.support_memo
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            if top not in self.driver:
                memo[top] = frozenset([top if top in self.inputs else 'undriven:' + top])
                stack.pop()
                continue
            name, pin = self.driver[top]
            kind = self.kind(name)
            if kind in ('register', 'macro', 'gate'):
                memo[top] = frozenset([f'{name}/{pin}' if kind != 'gate' else 'gate'])
                stack.pop()
                continue
            if kind == 'tie':
                memo[top] = frozenset()
                stack.pop()
                continue
            children = [child for _, child in self.inputs_of(name)]
            pending = [child for child in children if child not in memo]
            if pending:
                stack.extend(pending)
                continue
            leaves = frozenset()
            for child in children:
                leaves = leaves | memo[child]
            memo[top] = leaves
            stack.pop()
        return memo[net]

    def clocked(self):
        """clock gate name -> the registers that it clocks"""
        gates = {}
        for name, (master, connections) in self.cells.items():
            if self.kind(name) != 'register':
                continue
            net = connections.get('CLK')
            if net in self.driver and self.kind(self.driver[net][0]) == 'gate':
                gates.setdefault(self.driver[net][0], set()).add(name)
        return gates

    def endpoints(self):
        """endpoint name -> (net, role)"""
        points = {}
        for name, (master, connections) in self.cells.items():
            kind = self.kind(name)
            if kind == 'register':
                for pin, net in connections.items():
                    if self.lef[master][pin] != 'OUTPUT':
                        points[f'{name}/{pin}'] = (net, 'clock' if pin == 'CLK' else 'data')
            elif kind == 'macro':
                for pin, net in connections.items():
                    if self.lef[master][pin] != 'OUTPUT':
                        points[f'{name}/{pin}'] = (net, 'clock' if pin == 'clk' else 'data')
        for port in self.outputs:
            points[f'port/{port}'] = (port, 'data')
        return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--plan', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--scan-enable', default='scan_en')
    parser.add_argument('--changed', nargs='*', default=[])
    args = parser.parse_args()

    lef = read_lef_pins(args.lef)
    start = Netlist(args.start, lef)
    new = Netlist(args.new, lef)
    if start.inputs != new.inputs or start.outputs != new.outputs:
        fail('the ports differ')

    start_points = start.endpoints()
    new_points = new.endpoints()
    new_registers = sorted(name for name in new.cells
                           if new.kind(name) == 'register' and name not in start.cells)
    removed_registers = sorted(name for name in start.cells
                               if start.kind(name) == 'register' and name not in new.cells)

    def named(point):
        name = point.split('/')[0]
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in args.changed)

    # Synthesis restructures the whole netlist, so the cones of unchanged registers differ gate by gate
    # and the changed registers are named from the RTL difference (--changed). A cone that reads a leaf
    # that no cone of the start reads must be among them. Only the equivalence proof of the layout's
    # netlist with the new netlist shows that the list is complete, since a missed cone keeps the
    # start's function.
    # every leaf that some cone of the start reads
    start_leaves = set()
    for point, (net, role) in start_points.items():
        if role != 'clock':
            start_leaves |= start.support(net)

    changed = []
    unnamed = []
    for point, (net, role) in sorted(new_points.items()):
        if role == 'clock':
            continue
        if point not in start_points:
            changed.append((point, 'new'))
            continue
        differs = bool(new.support(net) - start_leaves)
        if named(point):
            changed.append((point, 'named' + (', reads new leaves' if differs else '')))
        elif differs:
            unnamed.append(point)
    for pattern in args.changed:
        if not any(fnmatch.fnmatchcase(point.split('/')[0], pattern) for point, _ in changed):
            fail(f'--changed {pattern} names no endpoint')
    removed = sorted(set(start_points) - set(new_points))

    # clock gates: the start's gate that clocks the same registers, else a new one
    start_clocked = start.clocked()
    register_gate = {}
    for gate, registers in start_clocked.items():
        for register in registers:
            register_gate[register] = gate
    # Gates and nets are numbered afresh by synthesis, so a gate is named by the registers that it
    # clocks. Synthesis may group registers of equal enables under other gates; a gate of the new netlist
    # then stands for the start's gate that clocks most of its registers (the proof of the layout's
    # netlist treats gates as enables, so any gate of an equal enable serves).
    start_gates = {}
    for gate, registers in new.clocked().items():
        votes = {}
        for register in registers:
            if register in register_gate:
                votes[register_gate[register]] = votes.get(register_gate[register], 0) + 1
        if votes:
            start_gates[gate] = max(sorted(votes), key=lambda name: votes[name])

    # copy the cones: gates of the new netlist behind each changed endpoint
    copied = {}
    order = []
    plan_nets = set()
    leaves = {}

    def leaf(net):
        """how the database names a leaf net, or None for a net inside the copy"""
        if net in ("1'b0", "1'b1"):
            return ('tie', 'lo' if net.endswith('0') else 'hi')
        if net in new.inputs and net not in new.driver:
            return ('port', net)
        name, pin = new.driver[net]
        kind = new.kind(name)
        if kind == 'register':
            if name in new_registers:
                return None
            return ('pin', name, pin)
        if kind == 'macro':
            return ('pin', name, pin)
        if kind == 'gate':
            if name in start_gates:
                return ('clock', start_gates[name])
            return None
        return None

    def copy_cone(net):
        stack = [net]
        while stack:
            top = stack.pop()
            if top in plan_nets or top in leaves:
                continue
            place = leaf(top)
            if place is not None:
                leaves[top] = place
                continue
            plan_nets.add(top)
            name, _ = new.driver[top]
            if name in copied:
                continue
            kind = new.kind(name)
            copied[name] = kind
            order.append(name)
            if kind == 'register':
                continue
            for pin, child in new.inputs_of(name):
                if kind == 'gate' and pin == 'SE':
                    continue
                stack.append(child)

    for point, _ in changed:
        net, role = new_points[point]
        copy_cone(net)
    for name in new_registers:
        for pin, net in new.inputs_of(name):
            copy_cone(net)
    # a copied clock gate takes its clock from the start's tree
    for name in list(order):
        if copied[name] == 'gate':
            copy_cone(new.cells[name][1]['CLK'])

    with open(args.plan, 'w') as plan:
        plan.write('# generated by eco/cones.py from the start and the new synthesized netlists\n')
        for name in order:
            master, connections = new.cells[name]
            plan.write(f'eco_cell {{{name}}} {master} {copied[name]}\n')
        for name in order:
            master, connections = new.cells[name]
            kind = copied[name]
            for pin, net in sorted(connections.items()):
                if kind in ('gate', 'register') and pin in ('SE', 'SI'):
                    plan.write(f'eco_connect {{{name}}} {pin} port {args.scan_enable}\n'
                               if pin == 'SE' else '')
                    continue
                if net in leaves:
                    plan.write(f'eco_connect {{{name}}} {pin} ' + ' '.join(f'{{{w}}}' for w in leaves[net]) + '\n')
                else:
                    plan.write(f'eco_connect {{{name}}} {pin} net {{{net}}}\n')
        for point, why in changed:
            name, pin = point.split('/')
            if name in new_registers:
                continue
            net, role = new_points[point]
            target = leaves.get(net, ('net', net))
            if name == 'port':
                plan.write(f'eco_redrive_port {{{pin}}} ' + ' '.join(f'{{{w}}}' for w in target) + '\n')
            else:
                plan.write(f'eco_redrive {{{name}}} {pin} ' + ' '.join(f'{{{w}}}' for w in target) + '\n')

    counts = {}
    for name, kind in copied.items():
        counts[kind] = counts.get(kind, 0) + 1
    with open(args.report, 'w') as report:
        report.write(f'endpoints: start {len(start_points)} new {len(new_points)}\n')
        report.write(f'changed endpoints: {len(changed)}\n')
        for point, why in changed:
            report.write(f'  {why} {point}\n')
        report.write(f'removed endpoints: {len(removed)}\n')
        for point in removed:
            report.write(f'  removed {point}\n')
        report.write(f'unnamed endpoints that read new leaves: {len(unnamed)}\n')
        for point in unnamed:
            report.write(f'  unnamed {point}\n')
        report.write(f'new registers: {len(new_registers)}\n')
        report.write(f'removed registers: {len(removed_registers)}\n')
        for name in removed_registers:
            report.write(f'  {name}\n')
        report.write('copied cells: ' + ' '.join(f'{kind} {counts[kind]}' for kind in sorted(counts)) + '\n')
        report.write(f'leaf nets: {len(leaves)}\n')
    if unnamed:
        fail(f'{len(unnamed)} endpoints read other leaves and are not named changed: {unnamed[:5]}')
    if removed_registers:
        fail(f'{len(removed_registers)} registers of the start are gone: {removed_registers[:5]}')
    print(f'changed {len(changed)} new registers {len(new_registers)} copied '
          + ' '.join(f'{kind} {counts[kind]}' for kind in sorted(counts)))


if __name__ == '__main__':
    main()
