import argparse
import glob
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import netlist_models
from netlist import read_netlist

WARMUP = 4
PATTERN = 256
PERIOD_NS = 10


def fail(message):
    print("FAIL scan_shift: %s" % message)
    sys.exit(1)


class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.parent = {}
        for target, source in netlist.aliases:
            self.join(target, source)
        self.loads = {}
        self.driver = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                net = self.find(net)
                if cell is not None and pin in cell.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def kind(self, master):
        cell = self.cells.get(master)
        if cell is None or cell.state or cell.clock_gate or len(cell.inputs) != 1 or len(cell.outputs) != 1:
            return None
        function = re.sub(r"[\s()]", "", list(cell.outputs.values())[0] or "")
        if function == cell.inputs[0]:
            return "buffer"
        if function in ("!" + cell.inputs[0], cell.inputs[0] + "'"):
            return "inverter"
        return None

    def output_net(self, instance):
        master, pins = self.netlist.instances[instance]
        for pin, net in pins.items():
            if pin in self.cells[master].outputs:
                return self.find(net)
        return None

    def next_stage(self, net, end_net):
        found = []
        queue = [(self.find(net), 0)]
        seen = set()
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == end_net:
                found.append(("end", None, inversions))
            for instance, pin in self.loads.get(net, []):
                master = self.netlist.instances[instance][0]
                if master.startswith("SDFH") and pin == "SI":
                    found.append(("flop", instance, inversions))
                    continue
                kind = self.kind(master)
                if kind:
                    output = self.output_net(instance)
                    if output:
                        queue.append((output, inversions + (kind == "inverter")))
        return found

    def clock_root(self, instance):
        net = self.find(self.netlist.instances[instance][1].get("CLK", ""))
        for _ in range(64):
            if self.netlist.ports.get(net) == "input":
                return net
            if net not in self.driver:
                return None
            driver, _ = self.driver[net]
            master, pins = self.netlist.instances[driver]
            if master.startswith("ICG"):
                net = self.find(pins.get("CLK", ""))
            elif self.kind(master):
                net = self.find(pins[self.cells[master].inputs[0]])
            else:
                return None
        return None


def trace(graph, chain):
    net = graph.find("scan_in[%d]" % chain)
    end_net = graph.find("scan_out[%d]" % chain)
    flops = []
    inversions = 0
    while True:
        found = graph.next_stage(net, end_net)
        if len(found) != 1:
            where = flops[-1] if flops else "scan_in[%d]" % chain
            return None, "%d ways on from %s" % (len(found), where)
        kind, flop, steps = found[0]
        inversions += steps
        if kind == "end":
            return (flops, inversions), None
        if flop in flops:
            return None, "loop at %s" % flop
        flops.append(flop)
        # SDFH has QN alone, so every flop inverts
        inversions += 1
        net = graph.output_net(flop)


def harness(netlist, chains, cycles, work):
    buses = {}
    for port, direction in netlist.ports.items():
        bus = re.match(r"(\w+)\[(\d+)\]$", port)
        name, index = (bus.group(1), int(bus.group(2))) if bus else (port, None)
        buses.setdefault(name, [direction, []])[1].append(index)

    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, (direction, indices) in sorted(buses.items()):
        if name in ("core_clk", "fab_clk"):
            continue
        width = "" if indices == [None] else "[%d:0] " % max(indices)
        if name == "scan_en":
            lines.append("  wire scan_en = 1'b1;")
        elif direction == "input":
            lines.append("  reg %s%s = 0;" % (width, name))
        else:
            lines.append("  wire %s%s;" % (width, name))
    last = len(chains) - 1
    lines += [
        "  reg clock = 1'b0;",
        "  reg [%d:0] stimulus [0:%d];" % (last, cycles - 1),
        "  reg [%d:0] expected [0:%d];" % (last, cycles - 1),
        "  reg [%d:0] checked [0:%d];" % (last, cycles - 1),
        "  integer errors [0:%d];" % last,
        "  integer compared [0:%d];" % last,
        "  integer cycle;",
        "  integer chain;",
        "",
        "  limestone_rip dut (",
    ]
    connections = []
    for name in sorted(buses):
        signal = "clock" if name in ("core_clk", "fab_clk") else name
        connections.append("    .%s(%s)" % (name, signal))
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  initial begin",
        '    $readmemb("%s/stimulus.mem", stimulus);' % work,
        '    $readmemb("%s/expected.mem", expected);' % work,
        '    $readmemb("%s/checked.mem", checked);' % work,
        "    for (chain = 0; chain <= %d; chain = chain + 1) begin" % last,
        "      errors[chain] = 0;",
        "      compared[chain] = 0;",
        "    end",
        "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
        "      scan_in = stimulus[cycle];",
        "      #%g clock = 1'b1;" % (PERIOD_NS / 2),
        "      #%g clock = 1'b0;" % (PERIOD_NS / 2),
        "      for (chain = 0; chain <= %d; chain = chain + 1) begin" % last,
        "        if (checked[cycle][chain]) begin",
        "          compared[chain] = compared[chain] + 1;",
        "          if (scan_out[chain] !== expected[cycle][chain]) errors[chain] = errors[chain] + 1;",
        "        end",
        "      end",
        "    end",
        "    for (chain = 0; chain <= %d; chain = chain + 1)" % last,
        '      $display("SHIFT chain %0d compared %0d errors %0d", chain, compared[chain], errors[chain]);',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--fab-chain", type=int, default=15)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    work = os.path.abspath(arguments.work)

    try:
        netlist = read_netlist(arguments.netlist)
    except (OSError, ValueError, AttributeError) as error:
        fail("netlist not read (%s)" % error)
    print("netlist %s" % arguments.netlist)

    models = [path for pattern in arguments.models for path in sorted(glob.glob(pattern))]
    cell_file = os.path.join(work, "cells.v")
    cells, missing = netlist_models(netlist.instances, arguments.liberty, models, cell_file)
    if missing:
        fail("no Liberty function for %s" % ", ".join(missing[:5]))

    graph = Graph(netlist, cells)
    chains = list(range(arguments.chains))
    lengths = {}
    parities = {}
    chained = set()
    for chain in chains:
        result, problem = trace(graph, chain)
        if problem:
            fail("chain %d is broken: %s" % (chain, problem))
        flops, inversions = result
        clock = "fab_clk" if chain == arguments.fab_chain else "core_clk"
        roots = {graph.clock_root(flop) for flop in flops}
        if roots != {clock}:
            fail("chain %d is clocked by %s, not %s alone" % (chain, sorted(map(str, roots)), clock))
        lengths[chain] = len(flops)
        chained.update(flops)
        parities[chain] = inversions % 2
        print("chain %d length %d inversions %d clock %s" % (chain, len(flops), inversions, clock))
    if any(length == 0 for length in lengths.values()):
        fail("a chain holds no flop")

    # A swap inside a chain can close a loop that the trace passes by, so every scan flop must be
    # on exactly one chain.
    scan_flops = {name for name, (master, pins) in netlist.instances.items()
                  if "SI" in pins and cells.get(master) is not None and cells[master].state}
    on_chains = sum(lengths.values())
    if on_chains != len(chained) or chained != scan_flops:
        fail("%d of %d scan flops are on the chains" % (len(chained & scan_flops), len(scan_flops)))
    print("scan flops %d, all on the chains" % len(scan_flops))

    # Clock gate latches may hold an unknown enable for the first edges, so bits shifted in during the
    # warm-up are not checked.
    generator = random.Random(arguments.seed)
    cycles = WARMUP + max(lengths.values()) + PATTERN
    stimulus = [[generator.randint(0, 1) for _ in chains] for _ in range(cycles)]
    with open(os.path.join(work, "stimulus.mem"), "w") as out_stimulus, \
            open(os.path.join(work, "expected.mem"), "w") as out_expected, \
            open(os.path.join(work, "checked.mem"), "w") as out_checked:
        for cycle in range(cycles):
            expected = []
            checked = []
            for chain in chains:
                source = cycle + 1 - lengths[chain]
                checked.append(int(source >= WARMUP))
                expected.append(stimulus[source][chain] ^ parities[chain] if source >= WARMUP else 0)
            out_stimulus.write("".join(str(bit) for bit in reversed(stimulus[cycle])) + "\n")
            out_expected.write("".join(str(bit) for bit in reversed(expected)) + "\n")
            out_checked.write("".join(str(bit) for bit in reversed(checked)) + "\n")
    with open(os.path.join(work, "scan_shift_tb.v"), "w") as out:
        out.write(harness(netlist, chains, cycles, work))

    sources = [os.path.join(work, "scan_shift_tb.v"), os.path.abspath(arguments.netlist), cell_file]
    sources += [os.path.abspath(path) for path in models]
    command = arguments.simulator.split() + sources
    run = subprocess.run(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, "simulation.log"), "w") as log:
        log.write(run.stdout)
    results = {int(chain): (int(compared), int(errors)) for chain, compared, errors in
               re.findall(r"^SHIFT chain (\d+) compared (\d+) errors (\d+)", run.stdout, re.M)}
    if run.returncode != 0 or sorted(results) != chains:
        fail("simulation did not finish (exit %d), see %s/simulation.log" % (run.returncode, work))

    bad = 0
    for chain in chains:
        compared, errors = results[chain]
        print("shift chain %d compared %d errors %d" % (chain, compared, errors))
        if errors or compared < PATTERN:
            bad += 1
    if bad:
        fail("%d of %d chains did not shift the pattern" % (bad, len(chains)))
    print("PASS scan_shift")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL scan_shift: %s (%s)" % (type(error).__name__, error))
        sys.exit(1)
