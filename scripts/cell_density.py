#!/usr/bin/env python3
"""Logic cell area by square bin of a placed DEF, fill and taps left out, in percent of the bin."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)
MACRO = re.compile(r"^MACRO (\S+)(.*?)^END \1", re.M | re.S)
SIZE = re.compile(r"SIZE ([\d.]+) BY ([\d.]+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--bin", type=float, default=10.0, help="bin edge in um")
    parser.add_argument("--band", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"), required=True,
                        help="area in um over which the map and the totals are taken")
    parser.add_argument("--density", type=float, default=0.60, help="placement density target")
    args = parser.parse_args()

    sizes = {}
    for lef in args.lef:
        for name, body in MACRO.findall(lef.read_text()):
            size = SIZE.search(body)
            if size:
                sizes[name] = float(size.group(1)) * float(size.group(2))
    text = args.def_file.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units or "COMPONENTS" not in text:
        sys.exit(f"cell_density: {args.def_file} has no units or components")
    scale = float(units.group(1))

    x0, y0, x1, y1 = args.band
    grid = defaultdict(float)
    total = 0.0
    for name, master, x, y in COMPONENT.findall(text):
        if master not in sizes:
            continue
        if any(key in master for key in ("FILL", "DECAP", "TAP")):
            continue
        x, y = int(x) / scale, int(y) / scale
        if not (x0 <= x < x1 and y0 <= y < y1):
            continue
        grid[(int((x - x0) // args.bin), int((y - y0) // args.bin))] += sizes[master]
        total += sizes[master]

    columns = int((x1 - x0) // args.bin) + 1
    rows = int((y1 - y0) // args.bin) + 1
    print(f"logic cell area in % of each {args.bin:g} um bin, north row first; columns from x = {x0:g} um")
    for row in range(rows - 1, -1, -1):
        cells = " ".join(f"{100 * grid[(column, row)] / args.bin ** 2:3.0f}" for column in range(columns))
        print(f"{y0 + row * args.bin:6.1f} {cells}")
    print("       " + " ".join(f"{x0 + column * args.bin:3.0f}"[-3:] for column in range(columns)))
    area = (x1 - x0) * (y1 - y0)
    print(f"logic cells {total:.0f} um2 in {area:.0f} um2 ({100 * total / area:.1f}%); at a density of "
          f"{args.density:g} they take {total / args.density:.0f} um2 and leave {area - total / args.density:.0f} um2")


if __name__ == "__main__":
    main()
