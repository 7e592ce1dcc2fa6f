#!/usr/bin/env python3
"""Builds a level's abstract that blocks every layer in use but one, where only the supply straps are blocked."""

import argparse
import re
import sys

OBSTRUCTION = re.compile(r"^\s*OBS\s*$.*?^\s*END\s*$", re.M | re.S)
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$((?:\s*RECT[^;]*;\s*$)*)", re.M)
RECT = re.compile(r"RECT\s+([-\d.\s]+);")


def rectangles(section):
    return sorted(tuple(round(float(value), 4) for value in match.split()) for match in RECT.findall(section))


def layer_rectangles(block, layer):
    found = []
    for match in LAYER.finditer(block):
        if match.group(1) == layer:
            found += rectangles(match.group(2))
    return sorted(found)


def obstruction(text, path):
    match = OBSTRUCTION.search(text)
    if not match:
        raise SystemExit(f"FAIL {path}: no obstructions")
    return match


def supply_pins(text, layer):
    found = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)\s*;", match.group(2)):
            found += layer_rectangles(match.group(2), layer)
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--blocked", required=True, help="abstract with every layer in use blocked whole")
    parser.add_argument("--shapes", required=True, help="abstract of the same level with its shapes blocked")
    parser.add_argument("--open-layer", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.blocked) as handle:
        blocked = handle.read()
    with open(args.shapes) as handle:
        shapes = handle.read()

    # The open layer may hold supply straps and nothing else, since a signal there would be hidden from the parent.
    open_rects = layer_rectangles(obstruction(shapes, args.shapes).group(0), args.open_layer)
    straps = supply_pins(shapes, args.open_layer)
    if not straps:
        print(f"FAIL open layer: no supply straps on {args.open_layer}")
        return 1
    if open_rects != straps:
        extra = [rect for rect in open_rects if rect not in straps]
        print(f"FAIL open layer: {len(extra)} shapes on {args.open_layer} besides the {len(straps)} supply straps,"
              f" such as {extra[:3]}")
        return 1

    whole = obstruction(blocked, args.blocked)
    lines = []
    replaced = False
    skip = False
    for line in whole.group(0).splitlines():
        layer = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if layer:
            skip = layer.group(1) == args.open_layer
            if skip:
                replaced = True
                lines.append(line)
                lines += [f"     RECT  {' '.join(f'{value:g}' for value in rect)} ;" for rect in straps]
                continue
        if skip and RECT.search(line):
            continue
        lines.append(line)
    if not replaced:
        print(f"FAIL open layer: {args.blocked} has no obstruction on {args.open_layer}")
        return 1

    with open(args.out, "w") as handle:
        handle.write(f"# {args.open_layer} obstructions by scripts/abstract_open_layer.py\n")
        handle.write(blocked[:whole.start()] + "\n".join(lines) + blocked[whole.end():])
    print(f"abstract: {args.open_layer} blocked at {len(straps)} supply straps, every other layer in use whole")
    return 0


if __name__ == "__main__":
    sys.exit(main())
