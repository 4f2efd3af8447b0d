"""Count the DRC windows that sign-off's deck has read over several runs, and those never read.

Each run folder holds the deck's window layouts (drc/window*.gds). A window is found by the centre
of its boundary shapes (layer 21/0, the deck's window outline), on the grid of columns and rows that
sign-off's note names. With --eco, the windows of an ECO (from moved_nets.py) are split into read and
not read.
Usage: drc_windows.py --die W H --columns 30 --rows 20 NAME=FOLDER... [--eco MOVED.json] --out FILE
"""
import argparse
import glob
import json
import os
import sys

import klayout.db as kdb


def fail(message):
    print(f'FAIL drc_windows: {message}')
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument('--die', nargs=2, type=float, required=True)
parser.add_argument('--columns', type=int, default=30)
parser.add_argument('--rows', type=int, default=20)
parser.add_argument('--eco')
parser.add_argument('--out', required=True)
parser.add_argument('runs', nargs='+')
args = parser.parse_args()

width = args.die[0] / args.columns
height = args.die[1] / args.rows
union = set()
lines = []
for spec in args.runs:
    name, folder = spec.split('=', 1)
    paths = glob.glob(os.path.join(folder, 'drc', 'window*.gds'))
    if not paths:
        fail(f'{folder} holds no window layouts')
    read = set()
    for path in paths:
        layout = kdb.Layout()
        layout.read(path)
        region = kdb.Region(layout.top_cell().begin_shapes_rec(layout.layer(21, 0)))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        read.add((int(box.center().x // width), int(box.center().y // height)))
    if not read:
        fail(f'{folder}: no window outline found')
    lines.append(f'run {name} windows {len(read)} new {len(read - union)}')
    union |= read

every = {(column, row) for column in range(args.columns) for row in range(args.rows)}
never = sorted(every - union)
lines.append(f'windows read {len(union)} of {len(every)}, never read {len(never)}')
lines.append('never read: ' + ' '.join(f'{column},{row}' for column, row in never))
if args.eco:
    eco = {(entry[0], entry[1]): entry[2] for entry in json.load(open(args.eco))['windows']}
    read = sorted(key for key in eco if key in union)
    unread = sorted(key for key in eco if key not in union)
    with_cells = [key for key in eco if 'cell' in eco[key]]
    lines.append(f'eco windows {len(eco)}, read {len(read)}, not read {len(unread)}; '
                 f'with an ECO cell {len(with_cells)}, read {len([key for key in with_cells if key in union])}')
    lines.append('eco read: ' + ' '.join(f'{column},{row}' for column, row in read))
    lines.append('eco not read: ' + ' '.join(f'{column},{row}' + ('c' if 'cell' in eco[(column, row)] else '')
                                            for column, row in unread))
with open(args.out, 'w') as handle:
    handle.write('\n'.join(lines) + '\n')
print('\n'.join(line for line in lines if not line.startswith(('never read:', 'eco read:', 'eco not read:'))))
