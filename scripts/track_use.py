#!/usr/bin/env python3
"""Horizontal track use across a column of the band, from the global router's guides."""
import argparse
import collections
import re
import sys

PITCH_UM = {'M2': 0.270 / 7, 'M4': 0.048, 'M6': 0.064}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--guide', required=True)
    parser.add_argument('--span', type=float, nargs=2, required=True, metavar=('LLX', 'URX'))
    parser.add_argument('--height', type=float, required=True, help='core height, um')
    parser.add_argument('--units', type=int, default=1000)
    parser.add_argument('--def', dest='def_file', help='DEF whose nets on the macros\' data pins are summed')
    args = parser.parse_args()
    llx, urx = (int(value * args.units) for value in args.span)

    boxes = collections.defaultdict(list)
    spans = {}
    lengths = collections.Counter()
    net = None
    with open(args.guide) as guide:
        for line in guide:
            words = line.split()
            if len(words) == 1 and words[0] not in '()':
                net = words[0]
            elif len(words) == 5:
                x1, y1, x2, y2 = (int(word) for word in words[:4])
                layer = words[4]
                if not re.fullmatch(r'M\d', layer):
                    sys.exit(f'track_use: unparsed guide line: {line.strip()}')
                boxes[layer].append((x1, x2))
                lengths[net] += max(x2 - x1, y2 - y1)
                low, high = spans.get(net, (x1, x2))
                spans[net] = (min(low, x1), max(high, x2))
            elif words not in (['('], [')'], []):
                sys.exit(f'track_use: unparsed guide line: {line.strip()}')
    if not spans:
        sys.exit('track_use: no guides read')

    # One cut a gcell across the span; a guide crosses a cut that lies strictly inside it.
    gcell = min(x2 - x1 for layer in boxes for x1, x2 in boxes[layer] if x2 > x1)
    cuts = list(range(llx + gcell // 2, urx, gcell))
    through = sum(1 for low, high in spans.values() if low < llx and high > urx)
    print(f'column {args.span[0]:.1f} to {args.span[1]:.1f} um, {len(cuts)} cuts, '
          f'{through} nets cross the whole column, {len(spans)} nets in all')
    if args.def_file:
        with open(args.def_file) as handle:
            text = handle.read()
        start = text.find('\nNETS ')
        if start < 0:
            sys.exit(f'track_use: no NETS section in {args.def_file}')
        bus = set()
        for match in re.finditer(r'^\s*- (\S+)(.*?);', text[start:], re.M | re.S):
            if re.search(r'\( \S+\.u_macro (rd_out|wd_in)\[', match.group(2)):
                bus.add(match.group(1))
        if not bus:
            sys.exit(f'track_use: no net on a macro data pin in {args.def_file}')
        missing = [net for net in bus if net not in lengths]
        print(f'macro data nets {len(bus)}, {len(missing)} without guides, '
              f'{sum(lengths[net] for net in bus) / args.units:.0f} um of guides')
    print(f'{"layer":6} {"tracks":>7} {"mean":>7} {"max":>7} {"mean %":>7} {"max %":>7}')
    for layer in sorted(PITCH_UM):
        counts = [0] * len(cuts)
        for x1, x2 in boxes.get(layer, []):
            for index, cut in enumerate(cuts):
                if x1 < cut < x2:
                    counts[index] += 1
        tracks = int(args.height / PITCH_UM[layer])
        mean = sum(counts) / len(counts)
        print(f'{layer:6} {tracks:7d} {mean:7.0f} {max(counts):7d} {100 * mean / tracks:6.1f}% '
              f'{100 * max(counts) / tracks:6.1f}%')


if __name__ == '__main__':
    main()
