#!/usr/bin/env python3
"""Summaries of the added cells and hold cells of a routed layout (flow/release_1_2/added_cells.tcl and
hold_cells.tcl), for the release 1.2 record. Fails on a dump that it cannot read."""
import argparse
import statistics
import sys
from collections import Counter


def fail(message):
    sys.exit(f"FAIL diagnose: {message}")


def read_tcl_lists(path, width):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path} not read ({error})")
    for line in lines:
        fields = tcl_split(line)
        if len(fields) not in width:
            fail(f"unparsed line in {path}: {line[:80]}")
        rows.append(fields)
    if not rows:
        fail(f"{path} is empty")
    return rows


def tcl_split(line):
    fields, word, depth = [], "", 0
    for char in line:
        if char == "{":
            depth += 1
            if depth == 1:
                continue
        elif char == "}":
            depth -= 1
            if depth == 0:
                fields.append(word)
                word = ""
                continue
        if char == " " and depth == 0:
            if word:
                fields.append(word)
            word = ""
            continue
        word += char
    if word:
        fields.append(word)
    return fields


BUCKETS = [(-1e9, 0, "<0"), (0, 16, "0-16"), (16, 50, "16-50"), (50, 100, "50-100"),
           (100, 200, "100-200"), (200, 1e9, ">=200")]


def bucket(slack):
    if slack == "none":
        return "untimed"
    value = float(slack)
    for low, high, label in BUCKETS:
        if low <= value < high:
            return label
    return "untimed"


def added(path, placed_names):
    rows = read_tcl_lists(path, {6})
    placed = set()
    if placed_names:
        for line in open(placed_names):
            placed.add(tcl_split(line)[0])
    classes = {}
    for name, master, slack, fanout, input_loads, pair in rows:
        prefix = name.rstrip("0123456789")
        if prefix == "rebuffer":
            prefix = "rebuffer (placement)" if name in placed else "rebuffer (repair)"
        entry = classes.setdefault(prefix, {"cells": 0, "slack": Counter(), "fanout": Counter(),
                                            "pairs": 0, "sole": 0, "inv": 0})
        entry["cells"] += 1
        entry["slack"][bucket(slack)] += 1
        fanout = int(fanout)
        entry["fanout"]["1" if fanout <= 1 else "2-4" if fanout <= 4 else "5-16" if fanout <= 16 else ">16"] += 1
        entry["pairs"] += int(pair)
        entry["sole"] += int(input_loads) == 1
        entry["inv"] += master.startswith("INV")
    labels = ["untimed"] + [label for _, _, label in BUCKETS]
    print("added class | cells | inverters | inverter pairs | sole load of its driver | worst setup slack "
          "through it, ps: " + " ".join(labels) + " | output loads: 1 2-4 5-16 >16")
    for prefix, entry in sorted(classes.items()):
        slack = " ".join(str(entry["slack"][label]) for label in labels)
        fan = " ".join(str(entry["fanout"][label]) for label in ["1", "2-4", "5-16", ">16"])
        print(f"{prefix} | {entry['cells']} | {entry['inv']} | {entry['pairs']} | {entry['sole']} | {slack} | {fan}")


def hold(path):
    rows = read_tcl_lists(path, {4, 10})
    kinds = {}
    pairs = Counter()
    for row in rows:
        end, kind, cells = row[0], row[1], int(row[2])
        entry = kinds.setdefault(kind, {"ends": 0, "cells": 0, "skew": [], "pad": [], "same": 0, "slack": []})
        entry["ends"] += 1
        entry["cells"] += cells
        if len(row) == 4:
            continue
        slack, pad, start, launch, capture, launch_net, capture_net = row[3:]
        entry["slack"].append(float(slack))
        entry["pad"].append(float(pad))
        if launch != "none" and capture != "none":
            entry["skew"].append(float(capture) - float(launch))
        if launch_net and launch_net == capture_net:
            entry["same"] += 1
        pairs[(kind, launch_net.split("_")[0] if launch_net else "-", capture_net.split("_")[0] if capture_net else "-")] += cells
    print("hold end kind | ends | hold cells | ends with launch and capture on one clock net | "
          "skew capture-launch ps: median mean max | hold-cell delay ps: median | slack ps: median")
    for kind, entry in sorted(kinds.items()):
        skew = entry["skew"] or [0.0]
        pad = entry["pad"] or [0.0]
        slack = entry["slack"] or [0.0]
        print(f"{kind} | {entry['ends']} | {entry['cells']} | {entry['same']} | "
              f"{statistics.median(skew):.1f} {statistics.mean(skew):.1f} {max(skew):.1f} | "
              f"{statistics.median(pad):.1f} | {statistics.median(slack):.1f}")
    skews = [float(r[7]) - float(r[6]) for r in rows if len(r) == 10 and r[6] != "none" and r[7] != "none"]
    if skews:
        print("hold ends by skew, ps: " + ", ".join(
            f"{label} {sum(1 for s in skews if low <= s < high)}" for low, high, label in
            [(-1e9, 0, "<0"), (0, 10, "0-10"), (10, 20, "10-20"), (20, 40, "20-40"), (40, 1e9, ">=40")]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--added")
    parser.add_argument("--placed", help="cell dump of the placed stage (make cell-growth), to tell placement's buffers")
    parser.add_argument("--hold")
    args = parser.parse_args()
    if not args.added and not args.hold:
        fail("nothing to summarize")
    if args.added:
        added(args.added, args.placed)
    if args.hold:
        hold(args.hold)


if __name__ == "__main__":
    main()
