#!/usr/bin/env python3
"""Counts a level's instances by class and Vt flavour, holds it to the Vt mix, and finds no SLVT cell in any source."""

import argparse
import re
import sys
from collections import Counter

from cell_classes import CELL_NAME, CLASSES, FLAVOUR_ORDER, FLAVOURS, cell_class, clock_ports, clock_tree
from check_floorplan import read_def, read_lef

MIN_RVT_SHARE = 0.30

ANY_CELL = re.compile(r"\b\w+?_ASAP7_75t_(R|L|SL|SRAM)\b")
COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)", re.M)


def classify(design, lef, clock_cells):
    counts = {name: Counter() for name in CLASSES}
    macros = []
    unknown = []
    for inst, comp in sorted(design["components"].items()):
        kind = cell_class(inst, comp["master"], lef, clock_cells)
        if kind is None:
            unknown.append(inst)
        elif kind[0] == "macro":
            macros.append((inst, comp["master"]))
        else:
            counts[kind[0]][kind[1]] += 1
    return counts, macros, unknown


def table(counts):
    logic = Counter()
    for name in CLASSES[:-1]:
        logic.update(counts[name])
    logic_total = sum(logic.values())
    header = f"{'class':<24}" + "".join(f"{flavour:>9}" for flavour in FLAVOUR_ORDER) + f"{'total':>9}{'share':>9}"
    lines = [header, "-" * len(header)]
    for name in CLASSES:
        total = sum(counts[name].values())
        share = f"{100 * total / logic_total:8.1f}%" if name != "physical" and logic_total else f"{'-':>9}"
        lines.append(f"{name:<24}" + "".join(f"{counts[name][flavour]:>9}" for flavour in FLAVOUR_ORDER)
                     + f"{total:>9}" + share)
    lines.append("-" * len(header))
    lines.append(f"{'standard cells':<24}" + "".join(f"{logic[flavour]:>9}" for flavour in FLAVOUR_ORDER)
                 + f"{logic_total:>9}{'100.0%' if logic_total else '-':>9}")
    if logic_total:
        lines.append(f"{'flavour share':<24}" + "".join(f"{100 * logic[flavour] / logic_total:8.1f}%" for flavour in FLAVOUR_ORDER))
    return lines, logic, logic_total


def netlist_cells(path):
    with open(path) as handle:
        return Counter(match.group(0) for match in ANY_CELL.finditer(handle.read()))


def layout_cells(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    return Counter(master for master in COMPONENT.findall(section.group(1)) if CELL_NAME.match(master))


def gds_cells(path):
    """Placements of each kit cell through the whole hierarchy."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    children = {}
    parents = Counter()
    for cell in layout.each_cell():
        children[cell.cell_index()] = Counter()
        for instance in cell.each_inst():
            children[cell.cell_index()][instance.cell_index] += instance.size()
    for counts in children.values():
        parents.update(counts.keys())

    # Parents before children, so that each cell's placements are complete before they pass down
    placed = Counter({index: 1 for index in children if parents[index] == 0})
    ready = list(placed)
    while ready:
        index = ready.pop()
        for child, count in children[index].items():
            placed[child] += placed[index] * count
            parents[child] -= 1
            if parents[child] == 0:
                ready.append(child)

    # A child level's copy of a kit cell can carry a suffix such as $1
    cells = Counter()
    for index, count in placed.items():
        name = layout.cell(index).name.split("$")[0]
        if CELL_NAME.match(name):
            cells[name] += count
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--stage", action="append", default=[], help="DEF of a stage of the flow")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        design = read_def(args.layout)
        ports = clock_ports(args.sdc)
    except (OSError, AttributeError, ValueError, KeyError) as error:
        print(f"FAIL vt_report could not read its inputs: {error}")
        return 1

    # Every netlist, stage and GDS of the flow, each read on its own so that one unreadable source is named
    failures = []
    sources = []
    readers = [("netlist", path, netlist_cells) for path in args.netlist]
    readers += [("stage", path, layout_cells) for path in args.stage]
    readers += [("gds", path, gds_cells) for path in args.gds]
    for kind, path, reader in readers:
        try:
            cells = reader(path)
        except (OSError, ValueError, RuntimeError) as error:
            failures.append(f"unreadable {kind} {path}: {error}")
            continue
        counts = Counter()
        for name, count in cells.items():
            counts[FLAVOURS[CELL_NAME.match(name).group(2)]] += count
        sources.append((kind, path, counts))
        slvt = sorted(name for name in cells if name.endswith("_ASAP7_75t_SL"))
        if not cells:
            failures.append(f"unreadable {kind} {path}: no kit cells in it")
        if slvt:
            failures.append(f"SLVT in {path}: {counts['SLVT']} cells of {' '.join(slvt)}")
    if not lef:
        failures.append("no LEF given")
    if not ports:
        failures.append(f"no clock port in {args.sdc}")
    missing = [port for port in ports if port not in design["pins"]]
    if missing:
        failures.append(f"clock ports not in the layout: {' '.join(missing)}")
        ports = [port for port in ports if port in design["pins"]]

    clock_cells = clock_tree(design, lef, ports)
    counts, macros, unknown = classify(design, lef, clock_cells)
    lines, logic, logic_total = table(counts)

    report = [f"Vt report of {args.level} from {args.layout}", ""] + lines + [""]
    report.append("Tie cells count as combinational logic. Physical cells are left out of the shares.")
    if not clock_cells:
        report.append("No clock buffers or gates were found, as in a layout before clock-tree synthesis.")
    report.append("")
    report.append(f"macros ({len(macros)}):")
    report += [f"  {inst}  {master}" for inst, master in macros] or ["  none"]
    report.append("")
    if sources:
        report.append("Sources, as kit cells by flavour (netlists count references, the GDS its placements):")
        report.append(f"  {'':<8}" + "".join(f"{flavour:>9}" for flavour in FLAVOUR_ORDER) + f"{'total':>9}  file")
        for kind, path, counts in sources:
            report.append(f"  {kind:<8}" + "".join(f"{counts[flavour]:>9}" for flavour in FLAVOUR_ORDER)
                          + f"{sum(counts.values()):>9}  {path}")
        report.append("")

    # Verdicts
    if unknown:
        failures.append(f"{len(unknown)} instances of masters that are neither ASAP7 cells nor macros ({unknown[0]} ...)")
    if logic_total == 0:
        failures.append("no standard-cell instances")
    slvt_instances = [inst for inst, comp in design["components"].items() if comp["master"].endswith("_ASAP7_75t_SL")]
    if slvt_instances:
        failures.append(f"SLVT instances in the layout: {len(slvt_instances)} ({slvt_instances[0]} ...)")
    share = logic["RVT"] / logic_total if logic_total else 0.0
    if share < MIN_RVT_SHARE:
        failures.append(f"RVT share {100 * share:.1f}% is under {100 * MIN_RVT_SHARE:.0f}%")

    report += [f"FAIL {failure}" for failure in failures]
    slvt_sources = sum(1 for _, _, counts in sources if counts["SLVT"])
    report.append(f"vt_report {args.level}: {'FAIL' if failures else 'PASS'}, {len(slvt_instances)} SLVT instances,"
                  f" SLVT in {slvt_sources} of {len(sources)} other sources, RVT"
                  f" {100 * share:.1f}% of {logic_total} standard-cell instances (at least {100 * MIN_RVT_SHARE:.0f}%)")
    text = "\n".join(report) + "\n"
    try:
        with open(args.out, "w") as handle:
            handle.write(text)
    except OSError as error:
        print(f"FAIL vt_report could not write {args.out}: {error}")
        return 1
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
