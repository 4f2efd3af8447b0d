"""Copy a SPEF without the nets named in a list, whose pins an ECO has changed.

Usage: spef_without.py IN.spef NETS.txt OUT.spef
"""
import re
import sys

source, listing, target = sys.argv[1:4]
dropped = set(open(listing).read().split())
names = {}
kept = 0
skipped = 0
with open(source) as handle, open(target, 'w') as out:
    section = None
    skipping = False
    for line in handle:
        if line.startswith('*NAME_MAP'):
            section = 'map'
        elif line.startswith('*D_NET'):
            section = 'nets'
            index = line.split()[1]
            name = names.get(index, index)
            skipping = name.replace('\\', '') in dropped or name in dropped
            if skipping:
                skipped += 1
            else:
                kept += 1
        elif section == 'map' and line.startswith('*'):
            match = re.match(r'(\*\d+)\s+(\S+)', line)
            if match:
                names[match.group(1)] = match.group(2)
        if not skipping:
            out.write(line)
        if skipping and line.startswith('*END'):
            skipping = False
if skipped == 0 and dropped:
    print(f'FAIL spef_without: none of the {len(dropped)} nets is in {source}')
    sys.exit(1)
print(f'spef without: {skipped} nets left out, {kept} kept')
