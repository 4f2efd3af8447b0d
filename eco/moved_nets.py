"""List the nets whose wires differ between the start and the final DEF, and the DRC windows that
the ECO's cells and rerouted wires lie in.

Usage: moved_nets.py START.def FINAL.def --columns 30 --rows 20 --out RECORD_PREFIX
"""
import argparse
import json
import re
import sys

POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')


def fail(message):
    print(f'FAIL moved_nets: {message}')
    sys.exit(1)


def read_def(path):
    units = die = None
    cells = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == 'UNITS':
                    units = int(words[3])
                elif words[0] == 'DIEAREA':
                    numbers = [int(value) for value in re.findall(r'-?\d+', line)]
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] in ('COMPONENTS', 'NETS'):
                    section = words[0]
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(';'):
                continue
            text = ' '.join(statement)
            statement = []
            if section == 'COMPONENTS':
                match = re.match(r'-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', text)
                if match:
                    cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
            else:
                match = re.match(r'-\s+(\S+)', text)
                if not match:
                    fail(f'unparsed net statement in {path}: {text[:80]}')
                name = match.group(1)
                use = re.search(r'\+\s+USE\s+(\w+)', text)
                routed = text.find('+ ROUTED')
                wires = text[routed:] if routed >= 0 else ''
                wires = re.sub(r'\+\s+USE\s+\w+', '', wires).rstrip(' ;')
                nets[name] = (use.group(1) if use else 'SIGNAL', wires)
    if units is None or die is None:
        fail(f'{path} has no UNITS or DIEAREA')
    return units, die, cells, nets


def wire_points(wires):
    points = []
    last = None
    for match in POINT.finditer(wires):
        x, y = match.group(1), match.group(2)
        x = last[0] if x == '*' else int(x)
        y = last[1] if y == '*' else int(y)
        last = (x, y)
        points.append(last)
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start')
    parser.add_argument('final')
    parser.add_argument('--columns', type=int, default=30)
    parser.add_argument('--rows', type=int, default=20)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    units, die, start_cells, start_nets = read_def(args.start)
    _, _, final_cells, final_nets = read_def(args.final)
    width = (die[2] - die[0]) / args.columns
    height = (die[3] - die[1]) / args.rows

    def window(x, y):
        column = min(args.columns - 1, max(0, int((x - die[0]) // width)))
        row = min(args.rows - 1, max(0, int((y - die[1]) // height)))
        return column, row

    rerouted = sorted(name for name, (use, wires) in final_nets.items()
                      if use in ('SIGNAL', 'CLOCK') and (name not in start_nets or start_nets[name][1] != wires))
    added = sorted(name for name in final_cells if name not in start_cells and not name.startswith('FILLER_'))
    windows = {}
    for name in added:
        windows.setdefault(window(final_cells[name][1], final_cells[name][2]), set()).add('cell')
    for name in rerouted:
        for x, y in wire_points(final_nets[name][1]):
            windows.setdefault(window(x, y), set()).add('wire')
        if name in start_nets:
            for x, y in wire_points(start_nets[name][1]):
                windows.setdefault(window(x, y), set()).add('wire')
    clock = [name for name in rerouted if final_nets[name][0] == 'CLOCK']
    record = {
        'rerouted': rerouted,
        'rerouted_clock': clock,
        'added_cells': len(added),
        'windows': sorted([list(key) + [sorted(kinds)] for key, kinds in windows.items()]),
    }
    with open(args.out + '.json', 'w') as handle:
        json.dump(record, handle, indent=1)
    print(f'nets rerouted {len(rerouted)}, clock nets among them {len(clock)}, cells added {len(added)}, '
          f'windows {len(windows)}')


if __name__ == '__main__':
    main()
