#!/usr/bin/env python3
"""Scan chain wire length from a DEF and the chain order: the Manhattan distance between the
placement origins of neighbouring flops, summed over each chain."""
import argparse
import re
import sys


def placements(path):
    found = {}
    pattern = re.compile(r'^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
    units = None
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('COMPONENTS'):
                in_components = True
            elif line.startswith('END COMPONENTS'):
                break
            elif in_components:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace('\\', '')
                    found[name] = (int(match.group(2)), int(match.group(3)))
    if units is None or not found:
        sys.exit(f'chain_length: no units or components read from {path}')
    return units, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--order', required=True, help='scan_order.txt: chain index and flop per line')
    parser.add_argument('--reference', type=float, help='total length in um to compare with')
    parser.add_argument('--tolerance-pct', type=float, default=10.0)
    args = parser.parse_args()

    units, where = placements(args.def_file)
    chains = {}
    with open(args.order) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f'chain_length: unparsed line {number} of {args.order}: {line.rstrip()}')
            name = fields[1].replace('\\', '')
            if name not in where:
                sys.exit(f'chain_length: {name} of chain {fields[0]} is not placed in {args.def_file}')
            chains.setdefault(int(fields[0]), []).append(where[name])

    total = 0.0
    print('chain  flops  length_um')
    for index in sorted(chains):
        points = chains[index]
        length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])) / units
        total += length
        print(f'{index:5d}  {len(points):5d}  {length:9.1f}')
    print(f'total  {sum(len(p) for p in chains.values()):5d}  {total:9.1f}')
    if args.reference is not None:
        change = 100.0 * (total - args.reference) / args.reference
        print(f'against {args.reference:.1f} um: {change:+.1f}% (bound {args.tolerance_pct:.0f}%)')
        if abs(change) > args.tolerance_pct:
            sys.exit(1)


if __name__ == '__main__':
    main()
