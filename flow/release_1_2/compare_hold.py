"""Compares the fast-corner hold slack of the ends that hold cells pad, as the router's timer read
them (hold_cells.tcl) and as OpenROAD's timer read them (hold_timers.tcl), on one layout. Prints the
spread of the difference by kind of end. Exits 1 when a file can't be read, a line can't be parsed,
the two lists name different ends, or no end has a slack in both."""
import argparse
import statistics
import sys


def tcl_list(line):
    """The elements of one line written by Tcl's list command (braces group, backslashes escape)."""
    items, word, depth, i = [], "", 0, 0
    started = False
    while i < len(line):
        c = line[i]
        if c == "\\" and i + 1 < len(line):
            word += line[i:i + 2]
            started = True
            i += 2
            continue
        if c == "{":
            if depth > 0:
                word += c
            depth += 1
            started = True
        elif c == "}":
            depth -= 1
            if depth < 0:
                raise ValueError("unbalanced braces")
            if depth > 0:
                word += c
        elif c.isspace() and depth == 0:
            if started:
                items.append(word)
            word, started = "", False
        else:
            word += c
            started = True
        i += 1
    if depth != 0:
        raise ValueError("unbalanced braces")
    if started:
        items.append(word)
    return items


def read(path, fields):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            try:
                items = tcl_list(line.strip())
            except ValueError as error:
                sys.exit(f"FAIL compare_hold: {path}:{number}: {error}")
            if len(items) < fields:
                sys.exit(f"FAIL compare_hold: {path}:{number}: {len(items)} fields, {fields} needed")
            rows[items[0].replace("\\", "")] = items[1:]
    return rows


def slack(value, path, end):
    if value == "none":
        return None
    try:
        return float(value)
    except ValueError:
        sys.exit(f"FAIL compare_hold: {path}: end {end}: slack '{value}' is not a number")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("router", help="hold_cells.tcl's list")
    parser.add_argument("openroad", help="hold_timers.tcl's list")
    args = parser.parse_args()
    router = read(args.router, 4)
    other = read(args.openroad, 2)
    if set(router) != set(other):
        missing = sorted(set(router) ^ set(other))
        sys.exit(f"FAIL compare_hold: the lists differ in {len(missing)} ends, such as {missing[0]}")
    by_kind = {}
    for end, fields in router.items():
        a = slack(fields[2], args.router, end)
        b = slack(other[end][0], args.openroad, end)
        if a is None or b is None:
            continue
        by_kind.setdefault(fields[0], []).append(b - a)
    every = [d for values in by_kind.values() for d in values]
    if not every:
        sys.exit("FAIL compare_hold: no end has a hold slack in both lists")
    print(f"hold ends with a path in both timers: {len(every)} of {len(router)}")
    for kind, values in sorted(by_kind.items()) + [("all", every)]:
        print(f"{kind}: {len(values)} ends, OpenROAD minus router ps: median {statistics.median(values):.2f}"
              f" min {min(values):.2f} max {max(values):.2f}; within 1 ps {sum(abs(d) <= 1 for d in values)},"
              f" over +5 {sum(d > 5 for d in values)}, under -5 {sum(d < -5 for d in values)}")


if __name__ == "__main__":
    main()
