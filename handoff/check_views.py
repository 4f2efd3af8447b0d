#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


class Unreadable(Exception):
    pass


def read(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        raise Unreadable(f"{path} not read ({error.strerror})")


BIT = re.compile(r"^(.*)\[(\d+)\]$")


def ports_by_name(bits):
    """{port: (direction, width)} from {bit name: direction}, with a bus given by its bits."""
    ports = {}
    for bit, direction in bits.items():
        match = BIT.match(bit)
        name, index = (match.group(1), int(match.group(2))) if match else (bit, None)
        entry = ports.setdefault(name, {"directions": set(), "indices": set()})
        entry["directions"].add(direction)
        if index is not None:
            entry["indices"].add(index)
    result = {}
    for name, entry in ports.items():
        direction = "/".join(sorted(entry["directions"]))
        indices = entry["indices"]
        if indices and indices != set(range(len(indices))):
            raise Unreadable(f"bus {name} has bits {sorted(indices)}, not 0 to {len(indices) - 1}")
        result[name] = (direction, len(indices) if indices else 1)
    return result


# layout pin table

def read_pins(path):
    block = {"design": None, "die": None, "bits": {}, "shapes": {}, "supplies": {}}
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split()
        if fields[:1] == ["design"] and len(fields) == 2:
            block["design"] = fields[1]
        elif fields[:1] == ["die"] and len(fields) == 3:
            block["die"] = (float(fields[1]), float(fields[2]))
        elif fields[:1] == ["pin"] and len(fields) == 6:
            _, name, direction, use, layer, side = fields
            if use in ("power", "ground"):
                block["supplies"].setdefault(name, set()).add(layer)
            else:
                block["bits"][name] = direction
                block["shapes"].setdefault(name, set()).add((layer, side))
        else:
            raise Unreadable(f"{path}:{number}: line not understood: {line!r}")
    if not block["design"] or not block["die"] or not block["bits"]:
        raise Unreadable(f"{path} gives no design, die or pins")
    return block


# abstract

def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obstructions": set()}
    pin = None
    section = None
    layer = None
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.replace(";", " ").split()
        if not fields or fields[0].startswith("#"):
            continue
        word = fields[0]
        if word == "MACRO":
            if macro["name"]:
                raise Unreadable(f"{path} holds more than one macro")
            macro["name"] = fields[1]
        elif word == "SIZE" and len(fields) == 4:
            macro["size"] = (float(fields[1]), float(fields[3]))
        elif word == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][fields[1]] = pin
            section = "pin"
        elif word == "OBS":
            section = "obs"
        elif word == "DIRECTION" and section == "pin":
            pin["direction"] = fields[1].lower()
        elif word == "USE" and section == "pin":
            pin["use"] = fields[1]
        elif word == "LAYER":
            layer = fields[1]
            if section == "obs":
                macro["obstructions"].add(layer)
        elif word == "RECT" and section == "pin":
            pin["shapes"].append((layer, tuple(float(value) for value in fields[1:5])))
        elif word == "END" and len(fields) == 2 and section == "pin" and fields[1] in macro["pins"]:
            section = None
    if not macro["name"] or not macro["size"] or not macro["pins"]:
        raise Unreadable(f"{path} gives no macro, size or pins")
    return macro


def side_of(box, size, grid=0.0005):
    x1, y1, x2, y2 = box
    if x1 <= grid:
        return "west"
    if x2 >= size[0] - grid:
        return "east"
    if y1 <= grid:
        return "south"
    if y2 >= size[1] - grid:
        return "north"
    return "inside"


def check_lef(lef, block, args):
    if lef["name"] != block["design"]:
        fail(f"lef: macro {lef['name']}, design {block['design']}")
    width, height = lef["size"]
    if abs(width - block["die"][0]) > 0.001 or abs(height - block["die"][1]) > 0.001:
        fail(f"lef: size {width} x {height} um, die {block['die'][0]} x {block['die'][1]} um")

    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    compare_ports("lef", ports_by_name({name: pin["direction"] for name, pin in signals.items()}), block)

    for name, pin in sorted(signals.items()):
        shapes = {(layer, side_of(box, lef["size"])) for layer, box in pin["shapes"]}
        if name in block["shapes"] and shapes != block["shapes"][name]:
            fail(f"lef: pin {name} at {sorted(shapes)}, layout {sorted(block['shapes'][name])}")
        for layer, side in shapes:
            if layer not in args.obstruction_layers or side == "inside":
                fail(f"lef: pin {name} on {layer} {side}, not at the edge on a signal layer")

    if set(supplies) != set(block["supplies"]):
        fail(f"lef: supply pins {sorted(supplies)}, layout {sorted(block['supplies'])}")
    for name, pin in sorted(supplies.items()):
        layers = {layer for layer, _ in pin["shapes"]}
        if not layers or not layers <= set(args.supply_layers):
            fail(f"lef: supply pin {name} on {' '.join(sorted(layers)) or 'no layer'}")

    if lef["obstructions"] != set(args.obstruction_layers):
        fail(f"lef: obstructions on {' '.join(sorted(lef['obstructions']))}, "
             f"not {' '.join(args.obstruction_layers)}")
    print(f"lef {lef['name']}: {width:.3f} x {height:.3f} um, {len(signals)} signal pins, "
          f"supplies {' '.join(sorted(supplies))}, obstructions {' '.join(sorted(lef['obstructions']))}")


def compare_ports(view, ports, block):
    expected = ports_by_name(block["bits"])
    missing = sorted(set(expected) - set(ports))
    extra = sorted(set(ports) - set(expected))
    if missing:
        fail(f"ports {view}: missing {' '.join(missing)}")
    if extra:
        fail(f"ports {view}: extra {' '.join(extra)}")
    for name in sorted(set(expected) & set(ports)):
        if ports[name] != expected[name]:
            fail(f"ports {view}: {name} is {ports[name][0]} of {ports[name][1]}, "
                 f"layout {expected[name][0]} of {expected[name][1]}")


# netlist

def read_netlist(path, design):
    text = read(path)
    module = re.search(r"\bmodule\s+" + re.escape(design) + r"\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise Unreadable(f"{path} has no module {design}")
    bits = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(2), re.M):
        for name in names.split(","):
            name = name.strip()
            if msb:
                for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    bits[f"{name}[{index}]"] = direction
            else:
                bits[name] = direction
    listed = {name.strip() for name in module.group(1).split(",")}
    declared = {BIT.sub(r"\1", bit) for bit in bits}
    if listed != declared:
        raise Unreadable(f"{path}: the port list and the declarations of {design} differ")
    return bits


# Liberty

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


def parse_liberty(path):
    stream = list(tokens(read(path)))
    position = 0

    def group(kind, arguments):
        nonlocal position
        node = {"kind": kind, "args": arguments, "attrs": {}, "complex": {}, "groups": []}
        while position < len(stream) and stream[position] != "}":
            name = stream[position]
            position += 1
            if stream[position] == ":":
                value = stream[position + 1]
                position += 2
                if stream[position] == ";":
                    position += 1
                node["attrs"][name] = value.strip('"')
            elif stream[position] == "(":
                position += 1
                values = []
                while stream[position] != ")":
                    if stream[position] != ",":
                        values.append(stream[position].strip('"'))
                    position += 1
                position += 1
                if position < len(stream) and stream[position] == "{":
                    position += 1
                    node["groups"].append(group(name, values))
                    position += 1
                else:
                    if position < len(stream) and stream[position] == ";":
                        position += 1
                    node["complex"].setdefault(name, []).append(values)
            else:
                raise Unreadable(f"{path}: unexpected {stream[position]!r} after {name!r}")
        return node

    try:
        root = group("file", [])
    except IndexError:
        raise Unreadable(f"{path} ends inside a group")
    libraries = [node for node in root["groups"] if node["kind"] == "library"]
    if len(libraries) != 1:
        raise Unreadable(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]


class Table:
    def __init__(self, node, templates):
        template = templates.get(node["args"][0] if node["args"] else "scalar", {})
        self.variables = [template.get("attrs", {}).get(f"variable_{axis}") for axis in (1, 2)]
        self.indices = []
        for axis in (1, 2):
            given = node["complex"].get(f"index_{axis}") or template.get("complex", {}).get(f"index_{axis}")
            if given:
                self.indices.append(numbers(given[0][0]))
        rows = node["complex"].get("values")
        if not rows:
            raise Unreadable(f"table {node['kind']} has no values")
        self.values = [numbers(row) for row in rows[0]]

    def lookup(self, point):
        """Bilinear interpolation, linear beyond the table's edges."""
        def span(index, value):
            if len(index) == 1:
                return 0, 0, 0.0
            at = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
            return at, at + 1, (value - index[at]) / (index[at + 1] - index[at])

        if not self.indices:
            return self.values[0][0]
        first = span(self.indices[0], point[self.variables[0]])
        if len(self.indices) == 1:
            row = self.values[0]
            return row[first[0]] + (row[first[1]] - row[first[0]]) * first[2]
        second = span(self.indices[1], point[self.variables[1]])
        low = [self.values[first[0]][second[0]], self.values[first[0]][second[1]]]
        high = [self.values[first[1]][second[0]], self.values[first[1]][second[1]]]
        at_low = low[0] + (low[1] - low[0]) * second[2]
        at_high = high[0] + (high[1] - high[0]) * second[2]
        return at_low + (at_high - at_low) * first[2]


def read_model(path):
    library = parse_liberty(path)
    templates = {node["args"][0]: node for node in library["groups"] if node["kind"] == "lu_table_template"}
    cells = [node for node in library["groups"] if node["kind"] == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"{path} holds {len(cells)} cells")
    cell = cells[0]
    pins = {}
    for node in cell["groups"]:
        if node["kind"] == "pin":
            pins[node["args"][0]] = node
        elif node["kind"] == "bus":
            members = [member for member in node["groups"] if member["kind"] == "pin"]
            if not members:
                raise Unreadable(f"{path}: bus {node['args'][0]} has no pins")
            for member in members:
                member["attrs"].setdefault("direction", node["attrs"].get("direction"))
                pins[member["args"][0]] = member
    return {"cell": cell["args"][0], "library": library["args"][0], "pins": pins, "templates": templates}


# block timing of one session

def read_session(path):
    session = {"clocks": {}, "uncertainty": {}, "loads": {}, "ports": {}, "paths": [], "derates": {}}
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split()
        kind = fields[0] if fields else ""
        try:
            if kind == "session" and len(fields) == 4:
                session["design"], session["mode"], session["corner"] = fields[1:]
            elif kind == "uncertainty" and len(fields) == 4:
                session["uncertainty"][(fields[1], fields[2])] = float(fields[3])
            elif kind == "derate" and len(fields) == 4:
                session["derates"][(fields[1], fields[2])] = float(fields[3])
            elif kind == "load" and len(fields) == 3:
                session["loads"][fields[1]] = float(fields[2])
            elif kind == "clock" and len(fields) == 4:
                session["clocks"][fields[1]] = {"source": fields[2], "period": float(fields[3])}
            elif kind == "mean_arrival" and len(fields) == 3:
                float(fields[2])
            elif kind == "port" and len(fields) == 3:
                session["ports"][fields[1]] = fields[2]
            elif kind == "path" and len(fields) == 9:
                session["paths"].append({
                    "port": fields[1], "edge": fields[2], "side": fields[3], "start_clock": fields[4],
                    "end_clock": fields[5], "slack": float(fields[6]), "start": float(fields[7]),
                    "end": float(fields[8])})
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{path}:{number}: line not understood: {line!r}")
    if "design" not in session or not session["clocks"]:
        raise Unreadable(f"{path} names no session or no clock")
    return session


def block_figures(session):
    """{(port, edge, check, clock port): ps}: setup and hold at inputs, latest and earliest output times."""
    figures = {}
    for path in session["paths"]:
        port = path["port"]
        direction = session["ports"].get(port)
        clock = path["end_clock"] if direction == "input" else path["start_clock"]
        if clock not in session["clocks"]:
            raise Unreadable(f"{port}: path without a known clock ({clock})")
        if direction == "input":
            # An input timed against both clocks (scan_en in shift) is checked at the capturing clock,
            # which holds only where the two clocks share their period.
            start_clock = session["clocks"].get(path["start_clock"])
            if start_clock is None or start_clock["period"] != session["clocks"][clock]["period"]:
                raise Unreadable(f"{port}: launched by {path['start_clock']}, captured by {path['end_clock']}")
            # The model's checks count from the clock pin without the uncertainty, which the parent adds.
            if path["side"] == "max":
                check = "setup"
                value = (session["clocks"][clock]["period"] - session["uncertainty"][(clock, "setup")]
                         - path["slack"] - path["start"])
            else:
                check = "hold"
                value = path["start"] - path["slack"] - session["uncertainty"][(clock, "hold")]
            keep = max
        else:
            check = path["side"]
            value = path["end"]
            keep = max if check == "max" else min
        key = (port, path["edge"], check, session["clocks"][clock]["source"])
        figures[key] = keep(figures[key], value) if key in figures else value
    return figures


def model_figures(model, session):
    figures = {}
    kinds = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "edge"}
    for port, node in model["pins"].items():
        for timing in (group for group in node["groups"] if group["kind"] == "timing"):
            kind = kinds.get(timing["attrs"].get("timing_type"))
            if kind is None:
                continue
            related = timing["attrs"].get("related_pin")
            # Ports see no driver, so every transition is 0. A timer adds an output pin's own capacitance,
            # which stands for the block's wire to that port, to the load outside.
            load = session["loads"].get(port, 0.0) + float(node["attrs"].get("capacitance", 0.0))
            point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                     "input_net_transition": 0.0, "total_output_net_capacitance": load}
            for table in timing["groups"]:
                edge = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise",
                        "cell_fall": "fall"}.get(table["kind"])
                if edge is None:
                    continue
                value = Table(table, model["templates"]).lookup(point)
                checks = [kind] if kind != "edge" else ["max", "min"]
                for check in checks:
                    key = (port, edge, check, related)
                    keep = min if check == "min" else max
                    figures[key] = keep(figures[key], value) if key in figures else value
    return figures


def check_model(path, timing, block, args):
    model = read_model(path)
    session = read_session(timing)
    tag = f"{session['mode']} {session['corner']}"
    if model["cell"] != block["design"] or session["design"] != block["design"]:
        fail(f"model {tag}: cell {model['cell']}, session {session['design']}, design {block['design']}")
    compare_ports(f"model {tag}", ports_by_name(
        {name: node["attrs"].get("direction", "none") for name, node in model["pins"].items()}), block)
    signals = {name: direction for name, direction in session["ports"].items() if name not in block["supplies"]}
    compare_ports(f"session {tag}", ports_by_name(signals), block)

    ours = block_figures(session)
    theirs = model_figures(model, session)
    worst = (0.0, None)
    for key in sorted(set(ours) | set(theirs)):
        port, edge, check, clock = key
        label = f"{tag} {port} {edge} {check}"
        if key not in theirs:
            fail(f"timing {label}: no arc from {clock} in the model, block {ours[key]:.1f} ps")
            continue
        if key not in ours:
            fail(f"timing {label}: model arc from {clock} ({theirs[key]:.1f} ps) but no path in the block")
            continue
        gap = theirs[key] - ours[key]
        if abs(gap) > worst[0]:
            worst = (abs(gap), label)
        if abs(gap) > args.tolerance_ps:
            fail(f"timing {label}: model {theirs[key]:.1f} ps, block {ours[key]:.1f} ps "
                 f"({gap:+.1f}, tolerance {args.tolerance_ps:g})")
        if port in args.show:
            print(f"figure {label} model {theirs[key]:.1f} block {ours[key]:.1f} ps")
    print(f"model {tag}: {len(model['pins'])} pins, {len(ours)} block figures, {len(theirs)} model figures, "
          f"worst gap {worst[0]:.1f} ps" + (f" at {worst[1].split(' ', 2)[2]}" if worst[1] else ""))
    if not ours:
        fail(f"timing {tag}: no port path in the block")


# parasitics, constraints and layout

def check_spef(path, block):
    design = None
    bits = {}
    in_ports = False
    with open(path) as source:
        for line in source:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*PORTS"):
                in_ports = True
            elif in_ports and line.startswith("*"):
                break
            elif in_ports and line.strip():
                name, direction = line.split()[:2]
                bits[name] = {"I": "input", "O": "output", "B": "inout"}.get(direction, direction)
    if design != block["design"]:
        fail(f"spef {path}: design {design}, not {block['design']}")
    signals = {name: direction for name, direction in bits.items() if name not in block["supplies"]}
    compare_ports(f"spef {path.rsplit('/', 1)[-1]}", ports_by_name(signals), block)
    print(f"spef {path.rsplit('/', 1)[-1]}: {len(signals)} port bits")


def check_sdc(path, block):
    text = read(path)
    view = path.rsplit("/", 1)[-1]
    named = {name for group in re.findall(r"\[get_ports \{([^}]*)\}\]", text) for name in group.split()}
    if re.search(r"\[get_ports [^{]", text):
        fail(f"sdc {view}: a port named without braces")
    unknown = sorted(name for name in named if name not in block["bits"])
    if unknown:
        fail(f"sdc {view}: ports not in the block: {' '.join(unknown[:5])}")
    inner = re.findall(r"\[get_(cells|pins|nets)\b", text)
    if inner:
        fail(f"sdc {view}: {len(inner)} references to the block's inside")
    clocks = re.findall(r"^create_clock .*\[get_ports \{([^}]*)\}\]", text, re.M)
    delays = len(re.findall(r"^set_(?:input|output)_delay ", text, re.M))
    if not clocks or not delays:
        fail(f"sdc {view}: {len(clocks)} clocks and {delays} port delays")
    print(f"sdc {view}: clocks on {' '.join(clocks)}, {delays} port delays, {len(named)} ports named")


def check_gds(path, design):
    import mmap
    with open(path, "rb") as source, mmap.mmap(source.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[2:4] != b"\x00\x02":
            fail(f"gds {path}: no GDSII header")
            return
        name = design.encode()
        name += b"\x00" * (len(name) % 2)
        record = (len(name) + 4).to_bytes(2, "big") + b"\x06\x06" + name
        if data.find(record) < 0:
            fail(f"gds {path}: no structure {design}")
            return
        print(f"gds {path.rsplit('/', 1)[-1]}: structure {design}, {len(data) / 1e6:.1f} MB")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--model", nargs=2, action="append", required=True, metavar=("LIB", "TIMING"))
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--obstruction-layers", nargs="+", required=True)
    parser.add_argument("--supply-layers", nargs="+", required=True)
    parser.add_argument("--spef", nargs="*", default=[])
    parser.add_argument("--sdc", nargs="*", default=[])
    parser.add_argument("--gds")
    parser.add_argument("--show", nargs="*", default=[])
    args = parser.parse_args()

    try:
        block = read_pins(args.pins)
        check_lef(read_lef(args.lef), block, args)
        netlist = read_netlist(args.netlist, block["design"])
        compare_ports("netlist", ports_by_name(netlist), block)
        print(f"netlist {block['design']}: {len(ports_by_name(netlist))} ports, {len(netlist)} bits")
        for path, timing in args.model:
            check_model(path, timing, block, args)
        for path in args.spef:
            check_spef(path, block)
        for path in args.sdc:
            check_sdc(path, block)
        if args.gds:
            check_gds(args.gds, block["design"])
    except OSError as error:
        fail(f"handoff_views: check did not finish ({error})")
    except (Unreadable, KeyError, IndexError, ValueError, ZeroDivisionError) as error:
        fail(f"handoff_views: check did not finish ({type(error).__name__}: {error})")

    if failures:
        print(f"FAIL handoff_views: {len(failures)} mismatches")
        sys.exit(1)
    print(f"PASS handoff_views: ports of the abstract, netlist, {len(args.spef)} SPEF and {len(args.sdc)} SDC, "
          f"{len(args.model)} models within {args.tolerance_ps:g} ps of the block")


if __name__ == "__main__":
    main()
