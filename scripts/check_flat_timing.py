#!/usr/bin/env python3
"""Compares the top's flat timing, lanes included from their own netlist and parasitics, with its timing on the lane views."""

import argparse
import sys


def read_table(path):
    table = {"slack": {}, "unannotated": {}, "head": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "slack":
                    check, group, slack, endpoint = fields[1:5]
                    table["slack"][check, group] = (float(slack), endpoint)
                elif fields[0] == "unannotated":
                    table["unannotated"][fields[1]] = (int(fields[2]), fields[3] if len(fields) > 3 else "")
                elif fields[0] == "partially_unannotated":
                    table["partially_unannotated"] = int(fields[1])
                elif fields[0] == "instances":
                    table["instances"] = int(fields[1])
                elif fields[0] in ("kind", "corner", "sdc", "top", "lane"):
                    table["head"][fields[0]] = fields[1]
                else:
                    raise ValueError(f"unknown row {fields[0]!r}")
            except (ValueError, IndexError) as error:
                raise SystemExit(f"FAIL table: {path} line {number} not understood ({error})")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", action="append", required=True, metavar="MODE:CORNER:KIND:PATH",
                        help="KIND is flat or views")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    checks = []
    failed = 0

    def check(ok, what):
        nonlocal failed
        line = f"{'PASS' if ok else 'FAIL'} {what}"
        print(line)
        checks.append(line)
        failed += not ok

    tables = {}
    for entry in args.table:
        mode, corner, kind, path = entry.split(":", 3)
        try:
            tables[mode, corner, kind] = read_table(path)
        except OSError as error:
            check(False, f"table: {mode} {corner} {kind} cannot be read ({error})")

    rows = [f"{'mode':6} {'corner':6} {'group':12} {'setup flat':>10} {'views':>9} {'diff':>8} "
            f"{'hold flat':>10} {'views':>9} {'diff':>8}"]
    for mode, corner in sorted({(mode, corner) for mode, corner, _ in tables}):
        flat = tables.get((mode, corner, "flat"))
        views = tables.get((mode, corner, "views"))
        check(flat is not None and views is not None, f"table: {mode} {corner} timed flat and on the views")
        if flat is None or views is None:
            continue
        for kind, table in (("flat", flat), ("views", views)):
            for part, (count, names) in sorted(table["unannotated"].items()):
                check(count == 0, f"parasitics: {mode} {corner} {kind} {part} every loaded net annotated"
                      f" ({count} drivers without{': ' + names if count else ''})")
            check(table.get("partially_unannotated") == 0,
                  f"parasitics: {mode} {corner} {kind} no net annotated in part ({table.get('partially_unannotated')})")
        groups = sorted({group for _, group in flat["slack"]} | {group for _, group in views["slack"]})
        for group in groups:
            figures = []
            for check_name in ("setup", "hold"):
                own = flat["slack"].get((check_name, group))
                other = views["slack"].get((check_name, group))
                figures.append((own, other))
                if own is None and other is not None:
                    check(False, f"{check_name}: {mode} {corner} {group} has no flat path, but {other[0]:.1f} on the views")
                elif own is not None:
                    check(own[0] >= 0, f"{check_name}: {mode} {corner} {group} flat slack {own[0]:.1f} >= 0"
                          f" (at {own[1]}{f'; views {other[0]:.1f}' if other else ''})")
            cells = []
            for own, other in figures:
                cells.append(f"{own[0]:10.1f}" if own else f"{'-':>10}")
                cells.append(f"{other[0]:9.1f}" if other else f"{'-':>9}")
                cells.append(f"{own[0] - other[0]:+8.1f}" if own and other else f"{'-':>8}")
            rows.append(f"{mode:6} {corner:6} {group:12} " + " ".join(cells))

    inputs = [f"{mode} {corner} {kind}: {table['head'].get('sdc')}, top {table['head'].get('top')}, "
              f"lanes {table['head'].get('lane')}, {table.get('instances')} instances"
              for (mode, corner, kind), table in sorted(tables.items())]
    report = ["Flat timing of the top against its timing on the lane views (ps)", "", *inputs, "",
              "Worst slack of each path group. Diff is flat minus views, so a negative figure is time that the",
              "views hide.", "", *rows, "", *checks, "", f"{failed} failed"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(report) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
