#!/usr/bin/env python3
"""Table of the cells that the flow adds to the netlist, by cause and by the stage that adds them."""
import argparse
import re
import sys
from collections import Counter, defaultdict

CLASSES = [
    ("taps and end caps", r"^(TAP|PHY_EDGE)"),
    ("ties", r"^tie"),
    ("port buffers", r"^(input|output)\d"),
    ("clock tree buffers and inverters", r"^(clkbuf|clkload|clkinv)"),
    ("SRAM clock buffers", r"_clock_buffer$"),
    ("hold buffers and delay cells", r"^hold\d"),
    ("slew, capacitance and fanout repair", r"^load_slew\d"),
    ("buffers and inverters of timing repair", r"^rebuffer\d"),
    ("logic rebuilt by timing repair", r"^remap\d"),
    ("other added cells", r"^(split|wire|max_cap|max_length|fanout|clone)\d"),
]


def classify(name):
    for label, pattern in CLASSES:
        if re.search(pattern, name):
            return label
    return "netlist cells"


def read_dump(path):
    cells = {}
    with open(path) as dump:
        for line in dump:
            line = line.strip()
            if not line:
                continue
            match = re.match(r"^(\{[^}]*\}|\S+) (\S+) (\S+) ?(.*)$", line)
            if not match:
                sys.exit(f"FAIL cell_growth: unparsed line in {path}: {line[:80]}")
            name = match.group(1).strip("{}")
            source = match.group(4).strip("{}")
            cells[name] = (match.group(2), float(match.group(3)), source)
    if not cells:
        sys.exit(f"FAIL cell_growth: {path} lists no cells")
    return cells


def source_key(source):
    key = re.sub(r"\\?\[\d+\\?\]", "[]", source)
    key = re.sub(r"\d+", "N", key)
    return key


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stages", nargs="+", help="STAGE=DUMP, in flow order, the netlist first")
    parser.add_argument("--top", type=int, default=4)
    parser.add_argument("--max-placed", type=int, help="goal: at most this many placed cells (taps aside)")
    args = parser.parse_args()

    stages = []
    for entry in args.stages:
        stage, _, path = entry.partition("=")
        stages.append((stage, read_dump(path)))
    final_stage, final = stages[-1]

    first_seen = {}
    for stage, cells in stages:
        for name in cells:
            first_seen.setdefault(name, stage)

    netlist = stages[0][1]
    netlist_count = sum(1 for name in netlist if classify(name) != "taps and end caps")
    print(f"netlist cells {netlist_count} in {stages[0][0]}")

    counts = Counter()
    areas = Counter()
    by_stage = defaultdict(Counter)
    heads = defaultdict(Counter)
    for name, (master, area, source) in final.items():
        label = classify(name)
        counts[label] += 1
        areas[label] += area
        by_stage[label][first_seen[name]] += 1
        if source:
            heads[label][source_key(source)] += 1

    stage_names = [stage for stage, _ in stages]
    print("class | cells | area um2 | " + " | ".join(stage_names))
    for label in ["netlist cells"] + [label for label, _ in CLASSES]:
        if not counts[label]:
            continue
        row = " | ".join(str(by_stage[label][stage]) for stage in stage_names)
        print(f"{label} | {counts[label]} | {areas[label]:.1f} | {row}")
    placed = sum(counts[label] for label in counts if label != "taps and end caps")
    print(f"placed cells {placed} in {final_stage}, {placed - netlist_count:+d} on the netlist "
          f"({100.0 * (placed - netlist_count) / netlist_count:+.1f}%)")

    goal_failed = False
    if args.max_placed is not None:
        if placed > args.max_placed:
            print(f"FAIL cell_growth: {placed} placed cells, over the goal of {args.max_placed}")
            goal_failed = True
        else:
            print(f"PASS cell_growth: {placed} placed cells, within the goal of {args.max_placed}")

    for label in counts:
        if not heads[label]:
            continue
        top = ", ".join(f"{key} {count}" for key, count in heads[label].most_common(args.top))
        print(f"heads of {label}: {top}")
    if goal_failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
