#!/usr/bin/env python3
"""Pairs each LVT cell of the kit with its RVT twin, proves the two abstracts alike, and gives both cells' leakage."""

import argparse
import gzip
import re
import sys

LVT_NAME = re.compile(r"^(\w+)_ASAP7_75t_L$")
VT_LAYER = re.compile(r"LAYER (?:LVT|RVT|SLVT)([NP]) ;")
MACRO = re.compile(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", re.M | re.S)
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", re.M)
LEAKAGE_GROUP = re.compile(r"leakage_power\s*\(\s*\)\s*\{(.*?)\}", re.S)
VALUE = re.compile(r"value\s*:\s*\"?([-0-9.eE+]+)\"?")
CELL_LEAKAGE = re.compile(r"cell_leakage_power\s*:\s*\"?([-0-9.eE+]+)\"?")
LEAKAGE_UNIT = re.compile(r"leakage_power_unit\s*:\s*\"?1(\w+)\"?")
UNITS_IN_PW = {"pW": 1.0, "nW": 1e3, "uW": 1e6, "mW": 1e9}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def lef_macros(paths):
    """Each macro's body without its own name and its Vt implant layers, so that twins compare equal"""
    macros = {}
    for path in paths:
        for name, body in MACRO.findall(read_text(path)):
            suffix = name.rsplit("_", 1)[-1]
            body = re.sub(rf"_ASAP7_75t_{suffix}\b", "_ASAP7_75t_X", body)
            macros[name] = VT_LAYER.sub(r"LAYER VT\1 ;", body)
    return macros


def liberty_leakage(paths):
    """Mean leakage over a cell's stated conditions, in pW, with equal weight for each condition"""
    leakage = {}
    for path in paths:
        text = read_text(path)
        unit = LEAKAGE_UNIT.search(text)
        if not unit or unit.group(1) not in UNITS_IN_PW:
            fail(f"{path}: no leakage_power_unit that is read here")
        scale = UNITS_IN_PW[unit.group(1)]
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            values = [float(VALUE.search(group).group(1)) for group in LEAKAGE_GROUP.findall(body)
                      if VALUE.search(group)]
            if values:
                leakage[name] = scale * sum(values) / len(values)
            else:
                single = CELL_LEAKAGE.search(body)
                if single:
                    leakage[name] = scale * float(single.group(1))
    return leakage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="the kit's views.tsv")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    views = {}
    with open(args.views) as handle:
        for line in handle:
            flavour, kind, path = line.rstrip("\n").split("\t")
            views.setdefault((flavour, kind), []).append(path)
    for key in [("LVT", "lef"), ("RVT", "lef")] + [(f, f"lib_{c}") for f in ("LVT", "RVT") for c in ("SS", "TT")]:
        if key not in views:
            fail(f"{args.views} lists no {key[0]} {key[1]}")

    macros = lef_macros(views[("LVT", "lef")] + views[("RVT", "lef")])
    leakage = {corner: liberty_leakage(views[("LVT", f"lib_{corner}")] + views[("RVT", f"lib_{corner}")])
               for corner in ("SS", "TT")}

    rows = []
    unlike = []
    for name in sorted(macros):
        match = LVT_NAME.match(name)
        if not match:
            continue
        twin = f"{match.group(1)}_ASAP7_75t_R"
        if twin not in macros:
            unlike.append(f"{name} has no RVT twin in the LEF")
            continue
        if macros[name] != macros[twin]:
            unlike.append(f"{name} and {twin} differ in more than their Vt implant layers")
            continue
        figures = []
        for corner in ("SS", "TT"):
            for cell in (name, twin):
                if cell not in leakage[corner]:
                    break
                figures.append(leakage[corner][cell])
        # Physical cells (taps, fillers, decaps) have no timing view, and are never swapped
        if len(figures) != 4:
            continue
        rows.append([name, twin] + [f"{value:.3f}" for value in figures])

    if not rows:
        fail("no LVT cell with an RVT twin and leakage at SS and TT")
    with open(args.out, "w") as handle:
        handle.write("lvt\trvt\tlvt_ss_pw\trvt_ss_pw\tlvt_tt_pw\trvt_tt_pw\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"vt_twins: {len(rows)} LVT cells with an RVT twin whose abstract differs only in its Vt implant layers, "
          f"{len(unlike)} without")
    for line in unlike:
        print(f"vt_twins: {line}")


if __name__ == "__main__":
    main()
