#!/usr/bin/env python3
import collections
import re
import sys

FLAVOURS = {'L': 'LVT', 'SL': 'SLVT', 'R': 'RVT'}
KINDS = [('flops', r'^(DFF|SDF)'), ('clock gates', r'^ICG'), ('adders', r'^(FA|HA)'),
         ('buffers', r'^BUF'), ('inverters', r'^INV'), ('ties', r'^TIE'), ('logic', r'')]

flavours = collections.Counter()
kinds = collections.Counter()
macros = collections.Counter()
with open(sys.argv[1]) as netlist:
    for line in netlist:
        match = re.match(r'\s*(\w+?)_ASAP7_75t_(SL|L|R)\s', line)
        if match:
            flavours[FLAVOURS[match.group(2)]] += 1
            kinds[next(kind for kind, pattern in KINDS if re.match(pattern, match.group(1)))] += 1
        elif re.match(r'\s*fakeram\w*\s', line):
            macros[line.split()[0]] += 1

total = sum(flavours.values())
if total == 0:
    sys.exit(f'no ASAP7 cells found in {sys.argv[1]}')
for flavour in ('LVT', 'SLVT', 'RVT'):
    print(f'{flavour:12} {flavours[flavour]:7d} {100.0 * flavours[flavour] / total:5.1f}%')
for kind, _ in KINDS:
    print(f'{kind:12} {kinds[kind]:7d} {100.0 * kinds[kind] / total:5.1f}%')
for macro, count in sorted(macros.items()):
    print(f'{macro:12} {count:7d}')
print(f'{"cells":12} {total:7d}')
