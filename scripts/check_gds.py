#!/usr/bin/env python3
"""Holds a level's GDS to its cell tree: one top cell, the blocks placed as child cells, each cell defined once."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--child", action="append", default=[], help="NAME:PLACEMENTS of a block in the top cell")
    parser.add_argument("--allow-empty", default=None, help="regular expression of cells that have no layout")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL check_gds could not read {args.gds}: {error}")
        return 1
    failures = []

    tops = sorted(cell.name for cell in layout.top_cells())
    if tops != [args.top]:
        failures.append(f"top: top cells {' '.join(tops) or 'none'}, {args.top} alone expected")
    top = layout.cell(args.top)
    placements = {}
    if top is not None:
        for instance in top.each_inst():
            name = layout.cell(instance.cell_index).name
            placements[name] = placements.get(name, 0) + instance.size()
    children = [(item.rsplit(":", 1)[0], int(item.rsplit(":", 1)[1])) for item in args.child]
    for name, count in children:
        found = placements.get(name, 0)
        if found != count:
            failures.append(f"children: {name} placed {found} times in {args.top}, {count} expected")
        elif layout.cell(name).is_empty():
            failures.append(f"children: {name} has no layout")

    # A block copied in with its own copies of the kit's cells gives them a suffix such as $1
    names = {layout.cell(index).name for index in range(layout.cells())}
    copies = sorted(name for name in names if "$" in name and name.split("$")[0] in names)
    if copies:
        failures.append(f"cells: {len(copies)} cells defined twice, under a second name such as {copies[0]}")

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(name for name in names if layout.cell(name).is_empty())
    refused = [name for name in empty if not (allowed and allowed.fullmatch(name.split("$")[0]))]
    if refused:
        failures.append(f"cells: {len(refused)} cells without layout: {' '.join(refused[:10])}")

    placed = ", ".join(f"{name} placed {placements.get(name, 0)} times" for name, _ in children)
    print(f"gds: {args.gds}, top {args.top}, {len(names)} cells, {placed or 'no blocks'}"
          + (f", empty by design: {' '.join(empty)}" if empty and not refused else ""))
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_gds {args.top}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
