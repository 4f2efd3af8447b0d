"""Make the file paths of a copied design description relative to the project's root.

Sign-off runs from the project's root, so the RTL, bench and model of the patched copy under
build/eco/src are named with that folder in front. The specification, the flow settings and the
macros stay the project's own. Bench runs that only the patched bench has are added from a file of
one run a line. Usage: design_paths.py DESIGN_JSON PREFIX [--runs FILE]
"""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument('design')
parser.add_argument('prefix')
parser.add_argument('--runs')
args = parser.parse_args()
path, prefix = args.design, args.prefix.rstrip('/')
with open(path) as handle:
    design = json.load(handle)


def moved(name):
    return f'{prefix}/{name}'


design['files'] = [moved(name) for name in design['files']]
design['inc'] = [moved(name) for name in design['inc']]
bench = design['bench']
bench['files'] = [moved(name) for name in bench['files']]
bench['inc'] = [moved(name) for name in bench['inc']]
design['model'] = moved(design['model'])
if args.runs:
    with open(args.runs) as handle:
        runs = [line.strip() for line in handle if line.strip() and not line.startswith('#')]
    for run in runs:
        if run in bench['plusargs']:
            raise SystemExit(f'{args.runs}: run {run} is already in the design description')
    bench['plusargs'] += runs
with open(path, 'w') as handle:
    json.dump(design, handle, indent=2)
    handle.write('\n')
