#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"FAIL views: {message}")
    sys.exit(1)


def read(path):
    with open(path) as source:
        return source.read()


def write(path, text):
    with open(path, "w") as sink:
        sink.write(text)


# abstract
# Only the signal layers stay obstructed. The implant layers mean nothing to a parent, and M8 and M9
# are left free so that its own mesh can run over the block and join the supply pins there.

def finish_lef(args):
    kept = []
    in_obstruction = False
    keep_layer = True
    seen = set()
    for line in read(args.source).splitlines():
        stripped = line.strip()
        if stripped == "OBS":
            in_obstruction = True
        elif in_obstruction and stripped == "END":
            in_obstruction = False
            keep_layer = True
        elif in_obstruction and stripped.startswith("LAYER "):
            layer = stripped.split()[1]
            keep_layer = layer in args.obstruction_layers
            if keep_layer:
                seen.add(layer)
        if in_obstruction and not keep_layer:
            continue
        kept.append(line)
    missing = [layer for layer in args.obstruction_layers if layer not in seen]
    if missing:
        fail(f"the abstract has no obstruction on {' '.join(missing)}")
    write(args.target, "\n".join(kept) + "\n")


# constraints for the parent

def commands(text):
    command = []
    for line in text.splitlines():
        if line.startswith("#") and not command:
            continue
        command.append(line.rstrip("\\").rstrip())
        if not line.endswith("\\"):
            yield " ".join(part.strip() for part in command)
            command = []
    if command:
        fail("the written constraints end inside a command")


INNER_OBJECTS = re.compile(r"\[get_(cells|pins|nets|lib_cells|lib_pins)\b")

SDC_NOTE = """\
# Constraints of the {mode} mode at the ports of {design}, for the parent.
# Kept: clocks and their uncertainty, case analysis, port delays, port drivers and loads, slew limits.
# Left out: timing derates, which each timing model carries for its own corner, and the bounds on the
# clock crossings inside the block, which name its registers.
# The block was signed off with these port delays counted from the mean clock arrival at its
# registers. Here they count from the clock edge at the block's clock pins.
"""


def finish_sdc(args):
    kept = []
    design = None
    left_out = 0
    for command in commands(read(args.source)):
        name = command.split()[0] if command.split() else ""
        if name == "current_design":
            design = command.split()[1]
        if name == "set_timing_derate" or INNER_OBJECTS.search(command):
            left_out += 1
            continue
        kept.append(command)
    if design is None or not any(command.startswith("create_clock") for command in kept):
        fail(f"{args.source} has no design or no clock")
    if not any(re.match(r"set_(input|output)_delay", command) for command in kept):
        fail(f"{args.source} has no port delays")
    arrivals = {}
    for path in args.arrivals:
        corner = None
        for line in read(path).splitlines():
            fields = line.split()
            if fields[:1] == ["session"]:
                corner = fields[3]
            elif fields[:1] == ["mean_arrival"] and corner:
                arrivals.setdefault(fields[1], []).append(f"{float(fields[2]):.1f} at {corner}")
    if not arrivals:
        fail(f"no mean clock arrival for the {args.mode} mode")
    note = SDC_NOTE.format(mode=args.mode, design=design)
    for clock, figures in sorted(arrivals.items()):
        note += f"# Mean arrival of {clock} at the registers, in ps: {', '.join(figures)}.\n"
    text = note + "\n".join(kept) + "\n"
    write(args.target, text)
    print(f"sdc {args.mode}: {len(kept)} commands kept, {left_out} left out")


# timing model

def session_derates(path):
    derates = {}
    for line in read(path).splitlines():
        fields = line.split()
        if fields and fields[0] == "derate":
            derates[(fields[1], fields[2])] = float(fields[3])
    for key in (("cell", "late"), ("cell", "early")):
        if key not in derates:
            fail(f"{path} gives no {key[0]} {key[1]} derate")
    return derates


GROUP_START = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def timing_groups(lines):
    """Each timing group of an output edge arc: pin, related pin, type, line range and first delay."""
    found = []
    stack = []
    for number, line in enumerate(lines):
        start = GROUP_START.match(line)
        if start:
            stack.append([start.group(1), start.group(2).strip('"'), number, {}])
        elif stack and ":" in line and line.rstrip().endswith(";"):
            key, _, value = line.strip().rstrip(";").partition(":")
            stack[-1][3][key.strip()] = value.strip().strip('"')
        elif stack and stack[-1][0] in ("cell_rise", "cell_fall") and "values(" in line:
            first = NUMBER.search(line[line.index("values(") :])
            stack[-1][3]["first"] = float(first.group()) if first else None
        closes = line.count("}") - line.count("{") + (1 if start else 0)
        for _ in range(max(closes, 0)):
            if not stack:
                fail(f"unbalanced braces at line {number + 1}")
            name, label, begin, attributes = stack.pop()
            if name in ("cell_rise", "cell_fall") and stack:
                stack[-1][3].setdefault("first_" + name, attributes.get("first"))
            if name == "timing" and attributes.get("timing_type") in ("rising_edge", "falling_edge"):
                pin = next((entry[1] for entry in reversed(stack) if entry[0] == "pin"), None)
                found.append({"pin": pin, "related": attributes.get("related_pin"),
                              "type": attributes["timing_type"], "begin": begin, "end": number,
                              "first": attributes.get("first_cell_rise", attributes.get("first_cell_fall"))})
    return found


def scale_values(line, factor):
    head, quote, rest = line.partition('"')
    if not quote:
        return line
    return head + quote + NUMBER.sub(lambda match: f"{float(match.group()) * factor:.3f}", rest)


def scale_group(lines, factor):
    table = None
    in_values = False
    scaled = []
    for line in lines:
        start = GROUP_START.match(line)
        if start:
            table = start.group(1)
        if table in ("cell_rise", "cell_fall") and "values(" in line:
            in_values = True
        if in_values:
            cut = line.index("values(") if "values(" in line else 0
            line = line[:cut] + scale_values(line[cut:], factor)
            if ");" in line:
                in_values = False
        scaled.append(line)
    return scaled


def finish_model(args):
    derates = session_derates(args.timing)
    lines = read(args.source).splitlines()
    if not lines or not any(line.lstrip().startswith("library") for line in lines[:5]):
        fail(f"{args.source} does not start a library")

    # The model writer leaves the derates off the clock-to-output arcs, though it keeps them in the
    # input checks and the clock tree arcs, so they are applied here. Each output arc comes as two
    # groups, and as a timer reads them the faster is the early one, which takes the early cell derate.
    pairs = {}
    for group in timing_groups(lines):
        pairs.setdefault((group["pin"], group["related"], group["type"]), []).append(group)
    factors = {}
    for (pin, related, kind), groups in sorted(pairs.items()):
        if len(groups) != 2 or None in (groups[0]["first"], groups[1]["first"]):
            fail(f"{pin} has {len(groups)} {kind} arcs from {related}, not an early and a late one")
        early, late = sorted(groups, key=lambda group: group["first"])
        factors[early["begin"]] = (early["end"], derates[("cell", "early")])
        factors[late["begin"]] = (late["end"], derates[("cell", "late")])
    if not factors:
        fail(f"{args.source} has no clock-to-output arcs")

    finished = []
    index = 0
    while index < len(lines):
        if index in factors:
            end, factor = factors[index]
            finished.extend(scale_group(lines[index : end + 1], factor))
            index = end + 1
            continue
        line = lines[index]
        finished.append(line)
        if line.lstrip().startswith("library") and "{" in line:
            finished.append(f"  /* The arcs rest on the typical-only views of the SRAM macros {', '.join(args.macros)}. */")
            finished.append(
                "  /* Clock-to-output delays carry the cell derates of sign-off at this corner "
                f"(late {derates[('cell', 'late')]:g}, early {derates[('cell', 'early')]:g}). */")
        index += 1
    write(args.target, "\n".join(finished) + "\n")
    print(f"model {args.target}: {len(pairs)} clock-to-output arcs derated")


def main():
    parser = argparse.ArgumentParser()
    views = parser.add_subparsers(dest="view", required=True)
    lef = views.add_parser("lef")
    lef.add_argument("--obstruction-layers", nargs="+", required=True)
    sdc = views.add_parser("sdc")
    sdc.add_argument("--mode", required=True)
    sdc.add_argument("--arrivals", nargs="+", required=True)
    model = views.add_parser("model")
    model.add_argument("--timing", required=True)
    model.add_argument("--macros", nargs="+", required=True)
    for view in (lef, sdc, model):
        view.add_argument("source")
        view.add_argument("target")
    args = parser.parse_args()
    {"lef": finish_lef, "sdc": finish_sdc, "model": finish_model}[args.view](args)


if __name__ == "__main__":
    main()
