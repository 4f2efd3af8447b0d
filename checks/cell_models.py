import gzip
import re

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
TOKEN = re.compile(r"\s*(\(|\)|!|'|\*|&|\+|\||\^|[A-Za-z_][A-Za-z0-9_]*|[01])")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.clock_gate = False


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read_liberty(paths, wanted=None):
    cells = {}
    for path in paths:
        with open_text(path) as stream:
            read_one(stream, cells, wanted)
    return cells


def read_one(stream, cells, wanted):
    stack = []
    cell = None
    pin = None
    for line in stream:
        text = line.strip()
        group = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", text)
        if group:
            kind, name = group.group(1), group.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell":
                cell = None
                if wanted is None or name in wanted:
                    cell = cells.setdefault(name, Cell(name))
            elif cell is not None and kind == "pin" and len(stack) == 3:
                pin = name
            elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                cell.state = {"kind": kind, "names": [part.strip() for part in name.split(",")]}
            if text.count("}") >= text.count("{"):
                stack.pop()
            continue
        if cell is not None and len(stack) >= 3:
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
            if attribute:
                key, value = attribute.groups()
                if stack[-1] == "pin" and len(stack) == 3:
                    if key == "direction" and value == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif key == "direction" and value == "output":
                        cell.outputs.setdefault(pin, None)
                    elif key in ("function", "state_function"):
                        cell.outputs[pin] = value
                elif stack[-1] in ("ff", "latch") and len(stack) == 3:
                    cell.state[key] = value
        if cell is not None and len(stack) == 2 and text.startswith("clock_gating_integrated_cell"):
            cell.clock_gate = True
        for _ in range(text.count("}") - text.count("{")):
            if stack:
                stack.pop()
        if not stack:
            cell = None


def expression(text):
    out = []
    position = 0
    previous_operand = False
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError("cannot read function '%s'" % text)
        token = match.group(1)
        position = match.end()
        operand = token not in ("(", ")", "!", "'", "*", "&", "+", "|", "^")
        if (operand or token in ("(", "!")) and previous_operand:
            out.append("&")
        if token == "'":
            out[-1] = "~(%s)" % out[-1]
            previous_operand = True
            continue
        out.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
        previous_operand = operand or token == ")"
    return " ".join(out)


# The kit's own models cover RVT cells alone and use primitives that Verilator rejects, so every cell
# of a netlist gets a zero-delay model written from its Liberty functions.
def model(cell):
    ports = cell.inputs + list(cell.outputs)
    lines = ["module %s (%s);" % (cell.name, ", ".join(ports))]
    for name in cell.inputs:
        lines.append("  input %s;" % name)
    for name in cell.outputs:
        lines.append("  output %s;" % name)

    if cell.clock_gate:
        enable = " | ".join(name for name in cell.inputs if name != "CLK")
        lines += ["  reg IQ;",
                  "  always @(CLK or %s)" % enable.replace(" |", " or"),
                  "    if (!CLK) IQ = %s;" % enable]
    elif cell.state:
        state, inverse = cell.state["names"]
        lines += ["  reg %s;" % state, "  wire %s = ~%s;" % (inverse, state)]
        if cell.state["kind"] == "ff":
            clock = cell.state["clocked_on"].strip()
            edge = "negedge %s" % clock[1:] if clock.startswith("!") else "posedge %s" % clock
            lines.append("  always @(%s) %s <= %s;" % (edge, state, expression(cell.state["next_state"])))
        else:
            lines.append("  always @* if (%s) %s = %s;" % (expression(cell.state["enable"]), state,
                                                          expression(cell.state["data_in"])))

    for name, function in cell.outputs.items():
        if function is None:
            raise ValueError("output %s of %s has no function" % (name, cell.name))
        lines.append("  assign %s = %s;" % (name, expression(function)))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(cells, names, path):
    missing = []
    with open(path, "w") as out:
        for name in sorted(names):
            if name in cells:
                out.write(model(cells[name]))
            elif name.startswith(PHYSICAL):
                out.write("module %s;\nendmodule\n" % name)
            else:
                missing.append(name)
    return missing


def netlist_models(instances, liberty, model_files, path):
    own = set()
    for model_file in model_files:
        with open(model_file) as stream:
            own.update(re.findall(r"^\s*module\s+(\w+)", stream.read(), re.M))
    used = {master for master, _ in instances.values()}
    cells = read_liberty(liberty, used)
    return cells, write_models(cells, used - own, path)
