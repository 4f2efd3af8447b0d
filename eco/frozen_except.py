"""Write the frozen exceptions of the ECO's sign-off configuration from the ECO record.

The list stands between two marker lines of the configuration, and make eco-except rewrites it. It
names the start cells that the ECO removes (dead gates), the cells that it adds to the clock tree (new
flops, clock gates and clock buffers), and the start registers whose logic it changes: the changed endpoints of the
plan and the scan flops whose scan input now comes from a new flop. Sign-off takes only * as a
wildcard, so a register matches with or without its synthesis suffix.
Usage: frozen_except.py CONFIG RECORD PLAN
"""
import re
import sys

BEGIN = '# frozen exceptions, written by eco/frozen_except.py from the ECO record (make eco-except)'
END = '# end of frozen exceptions'


def pattern(name):
    return name.replace('\\', '')


def register(name):
    name = name.replace('\\', '')
    return pattern(re.sub(r'\$_[A-Z0-9_]+$', '', name)) + '*'


config, record, plan = sys.argv[1:4]
removed = [line.strip() for line in open(f'{record}/removed.txt') if line.strip()]
added = [line.split()[0] for line in open(f'{record}/added.txt') if line.strip()]
tree = [name for name, master in (line.split() for line in open(f'{record}/added.txt') if line.strip())
        if master.startswith(('SDFH', 'DFF', 'ICG')) or name.startswith('eco_clkbuf_')]
neighbours = re.findall(r'ahead of (\S+),', open(f'{record}/scan_joins.txt').read())
changed = [line.split()[1].strip('{}') for line in open(plan) if line.startswith('eco_redrive ')]

entries = ([(pattern(name), 'removed') for name in sorted(removed)]
           + [(pattern(name), 'added to the clock tree') for name in sorted(tree)]
           + [(register(name), 'cone copied from the patched RTL') for name in sorted(set(changed))]
           + [(register(name), 'scan input from a new flop') for name in sorted(set(neighbours))])

lines = [BEGIN, 'except = [']
for name, why in entries:
    lines.append(f'  "{name}",  # {why}')
lines.append(']')
lines.append(END)

text = open(config).read()
block = re.compile(re.escape(BEGIN) + r'.*?' + re.escape(END), re.S)
if not block.search(text):
    print(f'FAIL frozen_except: {config} has no marker lines')
    sys.exit(1)
text = block.sub(lambda match: '\n'.join(lines), text)
open(config, 'w').write(text)
print(f'frozen exceptions: {len(removed)} removed, {len(tree)} clock tree, {len(set(changed))} changed, '
      f'{len(set(neighbours))} scan neighbours')
