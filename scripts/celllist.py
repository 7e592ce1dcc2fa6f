#!/usr/bin/env python3
"""Cell list of the installed ASAP7 libraries, with every SLVT cell removed."""

import argparse
import collections
import gzip
import pathlib
import re
import sys

CORNERS = ("SS", "TT", "FF")
SLVT = "SLVT"
# Flavour order sets the read order: RVT first, since cells start there.
FLAVOUR_ORDER = ("RVT", "LVT", "SRAM", SLVT)
CELL_SUFFIX = {"RVT": "_R", "LVT": "_L", "SLVT": "_SL", "SRAM": "_SRAM"}
LEF_TAG = {"RVT": "R", "LVT": "L", "SLVT": "SL", "SRAM": "SRAM"}

LIB_NAME = re.compile(r"^asap7sc7p5t_(?P<family>[A-Z0-9]+)_(?P<flavour>[A-Z]+)_(?P<corner>[A-Z]{2})_nldm_(?P<date>\d+)\.lib(\.gz)?$")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")


def read_cells(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return [match.group(1) for match in map(CELL.match, handle) if match]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    lib_dir = args.platform / "lib" / "NLDM"
    lef_dir = args.platform / "lef"
    found = collections.defaultdict(list)
    for path in sorted(lib_dir.glob("asap7sc7p5t_*")):
        match = LIB_NAME.match(path.name)
        # Multi-bit flops marked FAKE have no layout in the kit, so they are no cells of it.
        if match is None or "FAKE" in path.name:
            continue
        found[(match["family"], match["flavour"], match["corner"])].append((match["date"], path))
    if not found:
        sys.exit(f"celllist: no ASAP7 Liberty under {lib_dir}")

    # Where a family has two releases for one corner, keep the one its other flavours share.
    dates = collections.Counter(date for key, files in found.items() for date, _ in files)
    chosen = {}
    for key, files in found.items():
        chosen[key] = max(files, key=lambda item: (dates[item[0]], item[0]))[1]

    flavours = sorted({key[1] for key in chosen}, key=lambda name: FLAVOUR_ORDER.index(name) if name in FLAVOUR_ORDER else 99)
    kept_flavours = [name for name in flavours if name != SLVT]
    if SLVT not in flavours or not {"RVT", "LVT"} <= set(kept_flavours):
        sys.exit(f"celllist: expected RVT, LVT and SLVT libraries, found {flavours}")

    args.out.mkdir(parents=True, exist_ok=True)
    views = []
    kept_rows = []
    removed = []
    for corner in CORNERS:
        for flavour in flavours:
            for key in sorted(key for key in chosen if key[1] == flavour and key[2] == corner):
                path = chosen[key]
                cells = read_cells(path)
                if not cells:
                    sys.exit(f"celllist: no cells read from {path}")
                if flavour == SLVT:
                    removed.extend(cell for cell in cells if corner == "SS")
                    continue
                stray = [cell for cell in cells if cell.endswith(CELL_SUFFIX[SLVT])]
                if stray:
                    sys.exit(f"celllist: SLVT cells {stray[:3]} in {path}")
                views.append((flavour, f"lib_{corner}", path))
                if corner == "SS":
                    kept_rows.extend((cell, flavour, key[0]) for cell in cells)

    views.append(("tech", "lef", lef_dir / "asap7_tech_1x_201209.lef"))
    for flavour in kept_flavours:
        views.append((flavour, "lef", lef_dir / f"asap7sc7p5t_28_{LEF_TAG[flavour]}_1x_220121a.lef"))
        views.append((flavour, "gds", args.platform / "gds" / f"asap7sc7p5t_28_{LEF_TAG[flavour]}_220121a.gds"))
    for _, _, path in views:
        if not path.exists():
            sys.exit(f"celllist: missing {path}")

    with open(args.out / "views.tsv", "w") as handle:
        handle.writelines(f"{flavour}\t{kind}\t{path}\n" for flavour, kind, path in views)
    with open(args.out / "cells.tsv", "w") as handle:
        handle.write("cell\tflavour\tfamily\n")
        handle.writelines(f"{cell}\t{flavour}\t{family}\n" for cell, flavour, family in kept_rows)
    (args.out / "removed.txt").write_text("".join(f"{cell}\n" for cell in removed))
    print(f"celllist: {len(kept_rows)} cells kept in {', '.join(kept_flavours)}; {len(removed)} SLVT cells removed")


if __name__ == "__main__":
    main()
