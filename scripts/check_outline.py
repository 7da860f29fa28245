#!/usr/bin/env python3
"""Die and core of a layout against those of its start layout."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402


def outline(path, masters):
    design = floorplan.read_def(path)
    dbu = design['dbu']
    unknown = {master for master, *_ in design['components'].values() if master not in masters}
    if unknown:
        sys.exit(f'check_outline: no LEF for {", ".join(sorted(unknown))} in {path}')
    if not design['rows']:
        sys.exit(f'check_outline: no rows in {path}')
    # The core holds the rows and the macros, which sit flush with its ends.
    boxes = [(row[0] / dbu, row[1] / dbu, row[2] / dbu, row[1] / dbu + floorplan.ROW_HEIGHT_UM) for row in design['rows']]
    boxes += [floorplan.box(design, masters, name) for name, (master, *_) in design['components'].items()
              if masters[master]['class'] == 'BLOCK']
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    die = tuple(value / dbu for value in design['die'])
    return die, core


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='DEF of the layout whose outline is kept')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    args = parser.parse_args()

    masters = floorplan.read_lef(args.lef)
    failed = 0
    start = outline(args.start, masters)
    final = outline(args.def_file, masters)
    for name, was, now in zip(('die', 'core'), start, final):
        same = all(abs(a - b) < 0.0005 for a, b in zip(was, now))
        failed += not same
        print(f'{"PASS" if same else "FAIL"} {name}: ' + ' '.join(f'{value:.3f}' for value in now)
              + ('' if same else ', start ' + ' '.join(f'{value:.3f}' for value in was)))
    print(f'{failed} checks failed')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
