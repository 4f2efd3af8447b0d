import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PIN = {"SDFH": "QN", "BUF": "Y", "HB": "Y", "INV": "Y"}


def output_pin(master):
    for prefix, pin in OUTPUT_PIN.items():
        if master.startswith(prefix):
            return pin
    return None


def nth_flop(instances, loads, chain, position):
    net = "scan_in[%d]" % chain
    for _ in range(position + 1):
        flop = None
        pending = [net]
        while pending and flop is None:
            for name, pin in loads.get(pending.pop(), []):
                master, pins = instances[name]
                if master.startswith("SDFH") and pin == "SI":
                    flop = name
                elif pin == "A" and output_pin(master) == "Y":
                    pending.append(pins["Y"])
        if flop is None:
            raise SystemExit("chain %d ends before flop %d" % (chain, position))
        net = instances[flop][1]["QN"]
    return flop


def main():
    path, first, second = sys.argv[1:4]
    with open(path) as stream:
        statements = stream.read().split(";")

    instances = {}
    where = {}
    loads = {}
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire"):
            continue
        master, name, body = match.groups()
        pins = {pin: "".join(net.split()) for pin, net in CONNECTION.findall(body)}
        instances[name] = (master, pins)
        where[name] = index
        for pin, net in pins.items():
            if pin != output_pin(master):
                loads.setdefault(net, []).append((name, pin))

    flops = []
    for place in (first, second):
        chain, position = (int(field) for field in place.split(":"))
        flops.append(nth_flop(instances, loads, chain, position))
    nets = [instances[flop][1]["SI"] for flop in flops]

    # swap the two scan inputs in the netlist text
    for flop, old, new in ((flops[0], nets[0], nets[1]), (flops[1], nets[1], nets[0])):
        pattern = re.compile(r"\.SI\(\s*%s\s*\)" % re.escape(old))
        statement, count = pattern.subn(".SI(%s)" % new, statements[where[flop]])
        if count != 1:
            raise SystemExit("scan input of %s not found" % flop)
        statements[where[flop]] = statement
        print("%s SI %s -> %s" % (flop, old, new))

    with open(path, "w") as stream:
        stream.write(";".join(statements))


if __name__ == "__main__":
    main()
