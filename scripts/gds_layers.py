#!/usr/bin/env python3
"""Compares two GDS files mask by mask: the drawn shapes of each layer, flattened, by XOR."""
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

LAYER = re.compile(r"<name>(\d+)\s*/\s*(\d+)\s+(\S+)\s+drawing</name>")


def fail(message):
    print(f"gds_layers: {message}", file=sys.stderr)
    sys.exit(1)


def top_cell(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", type=Path)
    parser.add_argument("after", type=Path)
    parser.add_argument("--layers", type=Path, required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    masks = [(int(layer), int(datatype), name) for layer, datatype, name in LAYER.findall(args.layers.read_text())]
    if not masks:
        fail(f"no drawing layers in {args.layers}")
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(str(path))
        layouts.append((layout, top_cell(layout, path)))
    if layouts[0][0].dbu != layouts[1][0].dbu:
        fail("the two files have different database units")

    # Drawn layers that the kit's table does not name are compared by number.
    for layout, top in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype == 0 and all((info.layer, info.datatype) != mask[:2] for mask in masks):
                masks.append((info.layer, info.datatype, f"{info.layer}/{info.datatype}"))

    lines = [f"{'mask':8s} {'layer':>7s} {'before':>9s} {'after':>9s} {'changed':>8s}  verdict"]
    changed = []
    for layer, datatype, name in masks:
        regions = []
        for layout, top in layouts:
            index = layout.find_layer(layer, datatype)
            region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
            regions.append(region)
        if regions[0].is_empty() and regions[1].is_empty():
            continue
        difference = regions[0] ^ regions[1]
        verdict = "changed" if not difference.is_empty() else "same"
        if verdict == "changed":
            changed.append(name)
        lines.append(f"{name:8s} {layer:>4d}/{datatype:<2d} {regions[0].count():>9d} {regions[1].count():>9d} "
                     f"{difference.count():>8d}  {verdict}")

    lines.append(f"changed masks: {' '.join(changed) if changed else 'none'}")
    text = "\n".join(lines) + "\n"
    if args.out:
        args.out.write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
