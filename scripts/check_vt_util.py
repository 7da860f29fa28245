#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

VT_SUFFIXES = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}


def fail(message):
    print(f"vt and utilization: FAIL: {message}")
    sys.exit(1)


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not path.is_file():
            fail(f"missing LEF {path}")
        name = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "size": None}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


def read_def(path):
    if not path.is_file():
        fail(f"missing DEF {path}")
    units = None
    die = None
    components = []
    expected = None
    in_components = False
    for line in path.open():
        if in_components:
            if line.startswith("END COMPONENTS"):
                in_components = False
                continue
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if found:
                components.append(found.group(2))
            continue
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            if len(numbers) != 4:
                fail(f"unparsed DIEAREA in {path}: {line.strip()}")
            die = numbers
        elif line.startswith("COMPONENTS"):
            expected = int(line.split()[1])
            in_components = True
    if units is None or die is None or expected is None:
        fail(f"{path} lacks UNITS, DIEAREA or COMPONENTS")
    if len(components) != expected:
        fail(f"{path} declares {expected} components, {len(components)} read")
    return units, die, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lef", required=True, nargs="+", type=Path)
    parser.add_argument("--core-margin", type=float, default=os.environ.get("CORE_MARGIN"),
                        help="core to die margin in um, as the floorplan sets it")
    parser.add_argument("--slvt-limit", type=float, default=32.0, help="largest SLVT share of cells in percent")
    parser.add_argument("--target", default=os.environ.get("CORE_UTILIZATION"), help="utilization of the floorplan")
    args = parser.parse_args()

    if args.core_margin is None:
        fail("no core margin given")
    masters = read_lefs(args.lef)
    units, die, components = read_def(args.def_file)

    # CELLS BY KIND
    vt_count = Counter()
    area = Counter()
    for master in components:
        lef = masters.get(master)
        if lef is None or lef["size"] is None or lef["class"] is None:
            fail(f"master {master} has no LEF with a class and size")
        width, height = lef["size"]
        if lef["class"] == "BLOCK":
            area["macros"] += width * height
            continue
        if lef["class"] == "CORE WELLTAP":
            area["taps"] += width * height
            continue
        if lef["class"].startswith("CORE SPACER"):
            area["fill"] += width * height
            continue
        area["cells"] += width * height
        vt = next((vt for suffix, vt in VT_SUFFIXES.items() if master.endswith(suffix)), None)
        if vt is None:
            fail(f"master {master} has no known Vt suffix")
        vt_count[vt] += 1

    cells = sum(vt_count.values())
    if cells == 0:
        fail(f"no standard cells in {args.def_file}")
    margin = args.core_margin * units
    core_width = (die[2] - die[0] - 2 * margin) / units
    core_height = (die[3] - die[1] - 2 * margin) / units
    core_area = core_width * core_height
    utilization = 100.0 * (area["cells"] + area["taps"] + area["macros"]) / core_area
    slvt_share = 100.0 * vt_count["SLVT"] / cells

    # REPORT
    print(f"design        {args.def_file}")
    print(f"cells         {cells} (taps, fill and macros aside)")
    for vt in ("LVT", "SLVT", "RVT"):
        print(f"{vt:13s} {vt_count[vt]:6d}  {100.0 * vt_count[vt] / cells:5.1f} %")
    print(f"core          {core_width:.2f} x {core_height:.2f} um, {core_area:.1f} um2")
    print(f"area          cells {area['cells']:.1f}, taps {area['taps']:.1f}, macros {area['macros']:.1f}, "
          f"fill {area['fill']:.1f} um2")
    start = f", the floorplan's target {args.target} %" if args.target else ""
    print(f"utilization   {utilization:.1f} % (cells, taps and macros over the core{start})")

    if slvt_share > args.slvt_limit:
        fail(f"SLVT share {slvt_share:.1f} % is over the limit of {args.slvt_limit:g} %")
    print(f"vt and utilization: PASS, SLVT {slvt_share:.1f} % of cells, limit {args.slvt_limit:g} %")


if __name__ == "__main__":
    main()
