#!/usr/bin/env python3
"""Static drop near each macro, from the sign-off's voltage maps and the layout."""
import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402


def distance(point, box):
    x, y = point
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return (dx * dx + dy * dy) ** 0.5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--map', nargs='+', required=True, metavar='NET=CSV', help='voltage map of each supply net')
    parser.add_argument('--supply', type=float, required=True, help='nominal supply, V')
    parser.add_argument('--window', type=float, default=20.0, help='distance from a macro, um')
    parser.add_argument('--limit-pct', type=float, required=True)
    args = parser.parse_args()

    masters = floorplan.read_lef(args.lef)
    design = floorplan.read_def(args.def_file)
    macros = {name: floorplan.box(design, masters, name) for name, (master, *_) in design['components'].items()
              if masters.get(master, {}).get('class') == 'BLOCK'}
    if not macros:
        sys.exit('ir_near_macros: no macro in the layout')

    failed = 0
    print(f'drop within {args.window:.0f} um of each macro, % of {args.supply} V; limit {args.limit_pct}%')
    print(f'{"net":4} {"macro":32} {"cells":>6} {"worst %":>8} {"mean %":>7}  worst instance (um from the macro)')
    for entry in args.map:
        net, _, path = entry.partition('=')
        rows = []
        with open(path) as handle:
            for row in csv.DictReader(handle):
                voltage = float(row['Voltage'])
                drop = args.supply - voltage if net != 'VSS' else voltage
                rows.append((row['Instance'], float(row['X location']), float(row['Y location']), drop))
        if not rows:
            sys.exit(f'ir_near_macros: no rows in {path}')
        for name, box in sorted(macros.items()):
            near = [(drop, instance, distance((x, y), box)) for instance, x, y, drop in rows
                    if distance((x, y), box) <= args.window]
            if not near:
                print(f'{net:4} {name:32} {0:6d}        -       -  no cell within the window')
                continue
            worst = max(near)
            mean = sum(item[0] for item in near) / len(near)
            pct = 100.0 * worst[0] / args.supply
            failed += pct > args.limit_pct
            print(f'{net:4} {name:32} {len(near):6d} {pct:8.2f} {100.0 * mean / args.supply:7.2f}  '
                  f'{worst[1]} ({worst[2]:.1f})')
        drop, instance, x, y = max((drop, instance, x, y) for instance, x, y, drop in rows)
        nearest = min(macros, key=lambda name: distance((x, y), macros[name]))
        print(f'{net:4} {"whole block":32} {len(rows):6d} {100.0 * drop / args.supply:8.2f} {"":>7}  '
              f'{instance} ({distance((x, y), macros[nearest]):.1f} from {nearest})')
    print(f'ir near macros: {"FAIL" if failed else "PASS"}')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
