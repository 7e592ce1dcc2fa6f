#!/usr/bin/env python3
"""Streams a level's DEF to GDS with KLayout, and puts each cell's own layout in place of its LEF view."""

import argparse
import os
import re
import sys

import klayout.db as db

MACRO = re.compile(r"^\s*MACRO\s+(\S+)", re.M)


def macro_names(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(MACRO.findall(handle.read()))
    return names


def same_layout(layout, first, second):
    for layer in layout.layer_indexes():
        difference = db.Region(first.begin_shapes_rec(layer)) ^ db.Region(second.begin_shapes_rec(layer))
        if not difference.is_empty():
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True, help="the DEF's design, which becomes the top cell")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells, child levels included")
    parser.add_argument("--allow-empty", default=None, help="regular expression of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    missing = [path for path in args.lef + args.gds if not os.path.isfile(path)]
    if missing:
        print(f"FAIL files: {' '.join(missing)} not found")
        return 1

    # Reading the DEF
    # The reader looks for a relative LEF path from the DEF's folder, and a LEF that it doesn't find costs the
    # vias or macros with a warning only. So every LEF is given to it by its absolute path.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL def: no cell {args.top} in {args.def_file}")
        return 1

    # Placeholders
    # Each LEF macro that the DEF places stands as its LEF view, which is emptied and filled from the cell's layout.
    macros = macro_names(args.lef[1:])
    placeholders = {}
    for cell in top.each_child_cell():
        child = layout.cell(cell)
        if child.name in macros:
            child.clear()
            placeholders[child.name] = child
    # Anything else that the DEF places must be a via, which the reader builds from the LEF and DEF
    unknown = sorted(layout.cell(cell).name for cell in top.each_child_cell()
                     if layout.cell(cell).name not in macros and not layout.cell(cell).name.startswith("VIA_"))
    if unknown:
        print(f"FAIL cells: {len(unknown)} placed cells in no LEF given: {' '.join(unknown[:10])}")
        return 1

    # Layouts of the cells
    filled = set()
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        for name, target in placeholders.items():
            if name in filled:
                continue
            cell = source.cell(name)
            if cell is not None:
                target.copy_tree(cell)
                filled.add(name)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = sorted(name for name in placeholders if name not in filled)
    empty = [name for name in missing if allowed and allowed.fullmatch(name)]
    refused = [name for name in missing if name not in empty]
    if refused:
        print(f"FAIL cells: no layout for {len(refused)} placed cells: {' '.join(refused[:10])}")
        return 1

    # Cells copied twice
    # A child level's layout brings its own copies of the kit's cells and vias, which the copy names NAME$1. A copy
    # that matches the cell of that name is dropped and its instances point there. A via that the child level
    # defined otherwise keeps its own layout under a plain name.
    merged = 0
    renamed = 0
    for cell in list(layout.each_cell()):
        match = re.fullmatch(r"(.+)\$(\d+)", cell.name)
        original = layout.cell(match.group(1)) if match else None
        if original is None:
            continue
        if not same_layout(layout, cell, original):
            name = f"{match.group(1)}_{match.group(2)}"
            if layout.cell(name) is not None:
                print(f"FAIL cells: {cell.name} differs from {original.name}, and {name} is taken")
                return 1
            cell.name = name
            renamed += 1
            continue
        for parent_index in list(cell.each_parent_cell()):
            parent = layout.cell(parent_index)
            for instance in list(parent.each_inst()):
                if instance.cell_index == cell.cell_index():
                    instance.cell_index = original.cell_index()
        layout.delete_cell(cell.cell_index())
        merged += 1

    # Writing the top cell and all below it
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"gds: {args.out}, {len(filled)} cells from their layouts, {merged} copies joined to their originals, {renamed} renamed"
          + (f", {len(empty)} left empty: {' '.join(empty)}" if empty else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
