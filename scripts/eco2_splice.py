#!/usr/bin/env python3
"""Puts the wiring of the nets that the metal-only ECO routed into the patched DEF."""
import argparse
import re
import sys
from pathlib import Path

NET = re.compile(r"^    - (\S+) .*?;\n", re.M | re.S)


def fail(message):
    print(f"eco2_splice: {message}", file=sys.stderr)
    sys.exit(1)


def nets_section(text, path):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS")
    if start < 0 or end < 0:
        fail(f"{path} has no NETS section")
    start = text.index("\n", start + 1) + 1
    return start, end + 1


def connections(entry):
    return re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched", type=Path)
    parser.add_argument("routed", type=Path)
    parser.add_argument("touched", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    touched = args.touched.read_text().split()

    routed_text = args.routed.read_text()
    start, end = nets_section(routed_text, args.routed)
    routed = {match.group(1): match.group(0) for match in NET.finditer(routed_text[start:end])
              if match.group(1) in touched}
    if sorted(routed) != sorted(touched):
        fail(f"{args.routed} lacks {len(touched) - len(routed)} of the {len(touched)} changed nets")
    for name, entry in routed.items():
        if " ROUTED " not in entry and len(connections(entry)) > 1:
            fail(f"net {name} is not routed in {args.routed}")
    others = sum(1 for match in NET.finditer(routed_text[start:end])
                 if match.group(1) not in routed and " ROUTED " in match.group(0))
    if others:
        fail(f"{args.routed} has wiring on {others} nets that the change leaves alone")

    text = args.patched.read_text()
    start, end = nets_section(text, args.patched)
    section = text[start:end]
    spliced = 0

    def replace(match):
        nonlocal spliced
        name = match.group(1)
        if name not in routed:
            return match.group(0)
        if " ROUTED " in match.group(0):
            fail(f"net {name} is still routed in {args.patched}")
        if connections(match.group(0)) != connections(routed[name]):
            fail(f"net {name} joins other pins in {args.routed}")
        spliced += 1
        return routed[name]

    section = NET.sub(replace, section)
    if spliced != len(touched):
        fail(f"{spliced} of {len(touched)} changed nets found in {args.patched}")
    args.out.write_text(text[:start] + section + text[end:])
    print(f"eco2_splice: {spliced} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
