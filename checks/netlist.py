import re

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
NAME = r"(\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*" + NAME + r"\s+" + NAME + r"\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*$", re.S)


class Netlist:
    def __init__(self):
        self.instances = {}
        self.ports = {}
        self.aliases = []


def net_name(text):
    return "".join(text.split())


def read_netlist(path):
    with open(path) as stream:
        source = re.sub(r"//[^\n]*|/\*.*?\*/", "", stream.read(), flags=re.S)
    netlist = Netlist()
    for statement in source.split(";"):
        head = statement.lstrip().split(None, 1)
        if not head:
            continue
        if head[0] in ("input", "output", "inout"):
            declaration = DECLARATION.match(statement)
            direction, bus, high, low, names = declaration.groups()
            for name in names.split(","):
                name = name.strip()
                if bus:
                    step = 1 if int(low) <= int(high) else -1
                    for index in range(int(low), int(high) + step, step):
                        netlist.ports["%s[%d]" % (name, index)] = direction
                else:
                    netlist.ports[name] = direction
        elif head[0] == "assign":
            target, source_net = ASSIGN.match(statement).groups()
            netlist.aliases.append((net_name(target), net_name(source_net)))
        elif head[0] not in KEYWORDS and not head[0].startswith("`"):
            match = INSTANCE.match(statement)
            if not match:
                continue
            master, name, body = match.groups()
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body) if net.strip()}
            netlist.instances[name] = (master, pins)
    return netlist
