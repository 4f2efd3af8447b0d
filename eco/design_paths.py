"""Make the file paths of a copied design description relative to the project's root.

Sign-off runs from the project's root, so the RTL, bench and model of the patched copy under
build/eco/src are named with that folder in front. The specification, the flow settings and the
macros stay the project's own. Usage: design_paths.py DESIGN_JSON PREFIX
"""
import json
import sys

path, prefix = sys.argv[1], sys.argv[2].rstrip('/')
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
with open(path, 'w') as handle:
    json.dump(design, handle, indent=2)
    handle.write('\n')
