#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def instance_block(text, name):
    found = re.search(r"\\" + re.escape(name) + r"\s+\((.*?)\);", text, re.S)
    if not found:
        sys.exit(f"instance {name} not found")
    return found


def main():
    parser = argparse.ArgumentParser(description="Copies a netlist with one scan chain broken.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("order", type=Path, help="scan_order.txt of the stitching step")
    parser.add_argument("chain", type=int)
    parser.add_argument("output", type=Path)
    parser.add_argument("--swap", type=int, help="exchange the scan inputs of this chain's and CHAIN's first flops")
    args = parser.parse_args()

    chains = {}
    for line in args.order.read_text().splitlines():
        chain, name = line.split(maxsplit=1)
        chains.setdefault(int(chain), []).append(name.replace("\\", ""))
    flops = chains.get(args.chain, [])
    if len(flops) < 3:
        sys.exit(f"chain {args.chain} has {len(flops)} flops")
    text = args.netlist.read_text()

    if args.swap is not None:
        first, other = flops[0], chains[args.swap][0]
        blocks = sorted([instance_block(text, first), instance_block(text, other)], key=lambda block: block.start())
        nets = [re.search(r"\.SI\(([^)]*)\)", block.group(1)).group(1) for block in blocks]
        pieces = [text[:blocks[0].start()],
                  re.sub(r"\.SI\([^)]*\)", f".SI({nets[1]})", blocks[0].group(0), count=1),
                  text[blocks[0].end():blocks[1].start()],
                  re.sub(r"\.SI\([^)]*\)", f".SI({nets[0]})", blocks[1].group(0), count=1),
                  text[blocks[1].end():]]
        args.output.write_text("".join(pieces))
        print(f"{first} and {other}: scan inputs {nets[0].strip()} and {nets[1].strip()} exchanged")
        return

    # The middle flop takes its predecessor's scan input, so the chain loses one stage.
    middle = flops[len(flops) // 2]
    previous = flops[len(flops) // 2 - 1]
    source = re.search(r"\.SI\(([^)]*)\)", instance_block(text, previous).group(1)).group(1)
    block = instance_block(text, middle)
    rewired = re.sub(r"\.SI\([^)]*\)", f".SI({source})", block.group(0), count=1)
    args.output.write_text(text[:block.start()] + rewired + text[block.end():])
    print(f"{middle}: SI now on {source.strip()}, the scan input of {previous}")


if __name__ == "__main__":
    main()
