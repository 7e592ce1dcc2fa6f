#!/usr/bin/env python3
"""Standard-cell leakage of the lane, the top and the block by Vt and class, from each level's final netlist."""

import argparse
import gzip
import math
import os
import re
import shlex
import subprocess
import sys
import time
from bisect import bisect_right
from collections import Counter, defaultdict

from cell_classes import CLASSES, cell_class, clock_ports, clock_tree
from check_floorplan import unescape

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION_SCRIPT = os.path.join(ROOT, "scripts", "leakage.tcl")
VTS = ["RVT", "LVT", "SLVT"]
SCOPES = ["lane", "top", "block"]
FIGURES = ["cells", "sram", "total"] + [vt.lower() for vt in VTS]
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "tri", "supply0", "supply1"}
MICROWATTS = {"pW": 1e-6, "nW": 1e-3, "uW": 1.0, "mW": 1e3, "W": 1e6}
NUMBER = r"([-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?)"


class Failure(Exception):
    pass


def read_netlist(path):
    """Module names and the master of every instance in a structural netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;]", text)
    masters = Counter()
    for statement in text.split(";"):
        words = statement.split()
        if len(words) >= 2 and words[0] not in KEYWORDS:
            masters[words[0]] += 1
    return modules, masters


def read_liberty(path):
    """Nominal voltage and temperature, and each cell's leakage averaged over its states in uW."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    voltage = re.search(r"\bnom_voltage\s*:\s*" + NUMBER, text)
    temperature = re.search(r"\bnom_temperature\s*:\s*" + NUMBER, text)
    unit = re.search(r'\bleakage_power_unit\s*:\s*"?\s*([0-9.]+)\s*(pW|nW|uW|mW|W)\b', text)
    if not (voltage and temperature and unit):
        raise Failure(f"no nominal voltage, temperature or leakage unit in {path}")
    scale = float(unit.group(1)) * MICROWATTS[unit.group(2)]

    # Each leakage figure belongs to the cell that opened last before it
    cells = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{', text)]
    starts = [start for start, _ in cells]
    totals, plain, states = {}, defaultdict(float), defaultdict(lambda: defaultdict(float))
    for match in re.finditer(r"\bcell_leakage_power\s*:\s*" + NUMBER, text):
        index = bisect_right(starts, match.start()) - 1
        if index >= 0:
            totals[cells[index][1]] = float(match.group(1)) * scale
    for match in re.finditer(r"\bleakage_power\s*\(\s*\)\s*\{([^{}]*)\}", text):
        index = bisect_right(starts, match.start()) - 1
        value = re.search(r"\bvalue\s*:\s*" + NUMBER, match.group(1))
        if index < 0 or not value:
            continue
        when = re.search(r'\bwhen\s*:\s*"([^"]*)"', match.group(1))
        if when:
            states[cells[index][1]][when.group(1)] += float(value.group(1)) * scale
        else:
            plain[cells[index][1]] += float(value.group(1)) * scale

    # The cell's own figure first, then the one without a state, which the kit gives as the mean of the states
    averages = {}
    for _, name in cells:
        if name in totals:
            averages[name] = totals[name]
        elif name in plain:
            averages[name] = plain[name]
        elif states[name]:
            averages[name] = sum(states[name].values()) / len(states[name])
    return (float(voltage.group(1)), float(temperature.group(1))), averages


def read_session(path):
    """The session's table: Liberty files, LEF masters, ports, connections, instances and masters in use."""
    session = {"liberty": [], "lef": set(), "ports": {}, "nets": defaultdict(list), "instances": {},
               "masters": {}, "stateless": None, "end": None}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if session["end"] is not None:
                    raise ValueError
                if fields[0] == "liberty" and len(fields) == 2:
                    session["liberty"].append(fields[1])
                elif fields[0] == "lef" and len(fields) == 2:
                    session["lef"].add(fields[1])
                elif fields[0] == "port" and len(fields) == 3:
                    session["ports"][unescape(fields[1])] = {"net": unescape(fields[2])}
                elif fields[0] == "term" and len(fields) == 4:
                    session["nets"][unescape(fields[1])].append((unescape(fields[2]), fields[3]))
                elif fields[0] == "instance" and len(fields) == 5 and fields[3] in ("0", "1"):
                    leakage = float(fields[4])
                    if not math.isfinite(leakage) or leakage < 0:
                        raise ValueError
                    session["instances"][unescape(fields[1])] = (fields[2], fields[3] == "1", leakage * 1e6)
                elif fields[0] == "stateless" and len(fields) == 3:
                    session["stateless"] = (int(fields[1]), fields[2])
                elif fields[0] == "master" and len(fields) == 3:
                    session["masters"][fields[1]] = {"class": fields[2].split("_")[0], "pins": {}}
                elif fields[0] == "pin" and len(fields) == 4:
                    session["masters"][fields[1]]["pins"][fields[2]] = fields[3]
                elif fields[0] == "end" and len(fields) == 2:
                    session["end"] = int(fields[1])
                else:
                    raise ValueError
            except (ValueError, KeyError):
                raise Failure(f"session output not understood: {path} line {number}: {line.strip()[:100]}")
    return session


def run_session(engine, level, corner, table, args):
    """Runs one session and gives its time in seconds."""
    log = os.path.splitext(table)[0] + ".log"
    if os.path.exists(table):
        os.remove(table)
    env = dict(os.environ, KIT_DIR=args.kit, CORNER=corner, NETLIST=level["netlist"], MODULE=level["module"],
               MACRO_LEFS=" ".join(level["lefs"]), MACRO_LIBS=" ".join(level["libs"]), OUT=table,
               THREADS=str(args.threads))
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(engine) + [SESSION_SCRIPT], cwd=ROOT, env=env, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(log) as handle:
            errors = [line.strip() for line in handle if re.search(r"\berror\b", line, re.I)]
        reason = errors[0] if errors else "no error line in its log"
        raise Failure(f"session {level['name']} at {corner} ended with exit {status} ({reason}), see {log}")
    return time.time() - start


def judge_session(level, corner, session, averages, failures):
    """Leakage by Vt and class, and of the macros, of one level at one corner."""
    name = level["name"]
    unknown = sorted(set(level["masters"]) - session["lef"])
    if session["lef"] and unknown:
        failures.append(f"cells that no view gives in {name}: "
                        + ", ".join(f"{master} ({level['masters'][master]})" for master in unknown))
    if session["end"] is None:
        return None

    # The session must hold every instance of the netlist, master for master
    held = Counter(master for master, _, _ in session["instances"].values())
    if session["end"] != len(session["instances"]) or held != level["masters"]:
        first = next((master for master in sorted(set(held) | set(level["masters"]))
                      if held[master] != level["masters"][master]), "")
        failures.append(f"session {name} at {corner} holds {len(session['instances'])} instances, the netlist "
                        f"{sum(level['masters'].values())} ({first}: {held[first]} against {level['masters'][first]})")
        return None
    if session["stateless"] is None or session["stateless"][0]:
        count, pin = session["stateless"] or (0, "")
        failures.append(f"{count} cell inputs of {name} at {corner} have no state probability ({pin} ...)"
                        if count else f"session {name} at {corner} did not count the inputs without a state")
        return None

    ports = clock_ports(level["sdc"])
    missing = [port for port in ports if port not in session["ports"]]
    if not ports or missing:
        failures.append(f"clock ports of {level['sdc']} not in {name}: {' '.join(missing) or 'none given'}")
        return None
    design = {"components": {inst: {"master": master} for inst, (master, _, _) in session["instances"].items()},
              "nets": {net: {"terms": terms} for net, terms in session["nets"].items()},
              "pins": session["ports"]}
    clock_cells = clock_tree(design, session["masters"], ports)

    # Lanes at the top count in the lane's own figure
    cells = defaultdict(lambda: [0, 0.0, 0.0])
    macros = defaultdict(lambda: [0, 0.0, 0.0])
    blocks = Counter()
    problems = defaultdict(list)
    for inst, (master, linked, leakage) in sorted(session["instances"].items()):
        kind = cell_class(inst, master, session["masters"], clock_cells)
        if kind and kind[0] == "macro" and master in level["blocks"]:
            blocks[master] += 1
            continue
        if kind is None:
            problems["neither a kit cell nor a macro"].append(inst)
        elif not linked:
            problems["not linked to a Liberty cell"].append(inst)
        elif not averages.get(master) or leakage <= 0:
            problems[f"without leakage in the Liberty ({master})"].append(inst)
        elif kind[0] != "macro" and kind[1] not in VTS:
            problems[f"of flavour {kind[1]}, which the report does not cover"].append(inst)
        else:
            entry = macros[master] if kind[0] == "macro" else cells[(kind[1], kind[0])]
            entry[0] += 1
            entry[1] += leakage
            entry[2] += averages[master]
    for problem, insts in problems.items():
        failures.append(f"{len(insts)} instances of {name} at {corner} {problem}: {insts[0]} ...")
    for master, count in level["expect_blocks"].items():
        if blocks[master] != count:
            failures.append(f"{name} holds {blocks[master]} copies of {master} and not {count}")
    if problems:
        return None
    return {"cells": cells, "macros": macros}


def combine(lane, top, lanes):
    block = {"cells": defaultdict(lambda: [0, 0.0, 0.0]), "macros": defaultdict(lambda: [0, 0.0, 0.0])}
    for part in ("cells", "macros"):
        for weight, figures in ((lanes, lane), (1, top)):
            for key, values in figures[part].items():
                for index, value in enumerate(values):
                    block[part][key][index] += weight * value
    return block


def totals(figures, index=1):
    """Figures of one level, from the engine (index 1) or from the Liberty's state averages (index 2)."""
    cells = sum(values[index] for values in figures["cells"].values())
    sram = sum(values[index] for values in figures["macros"].values())
    result = {"cells": cells, "sram": sram, "total": cells + sram,
              "count": sum(values[0] for values in figures["cells"].values()),
              "sram_count": sum(values[0] for values in figures["macros"].values())}
    for vt in VTS:
        result[vt.lower()] = sum(values[index] for (flavour, _), values in figures["cells"].items() if flavour == vt)
    return result


def level_table(title, figures):
    header = f"{'class':<24}" + "".join(f"{vt:>11}" for vt in VTS) + f"{'total':>11}{'instances':>11}{'average':>11}"
    lines = [title, header, "-" * len(header)]
    for group in CLASSES + ["standard cells"]:
        if group == "standard cells":
            lines.append("-" * len(header))
        chosen = {key: values for key, values in figures["cells"].items() if group in (key[1], "standard cells")}
        row = [sum(values[1] for key, values in chosen.items() if key[0] == vt) for vt in VTS]
        count = sum(values[0] for values in chosen.values())
        average = sum(values[2] for values in chosen.values())
        lines.append(f"{group:<24}" + "".join(f"{value:>11.3f}" for value in row)
                     + f"{sum(row):>11.3f}{count:>11}{average:>11.3f}")
    for master, (count, leakage, average) in sorted(figures["macros"].items()):
        lines.append(f"{'SRAM macros, estimate':<24}{'':>33}{leakage:>11.3f}{count:>11}{average:>11.3f}  {master}")
    lines.append("")
    return lines


def tsv_rows(level, corner, figures):
    rows = []
    for vt in VTS:
        for group in CLASSES:
            rows.append((level, corner, vt, group, *figures["cells"].get((vt, group), (0, 0.0, 0.0))))
    engine, average = totals(figures), totals(figures, 2)
    rows.append((level, corner, "all", "standard cells", engine["count"], engine["cells"], average["cells"]))
    rows.append((level, corner, "all", "SRAM estimate", engine["sram_count"], engine["sram"], average["sram"]))
    rows.append((level, corner, "all", "total estimate", engine["count"] + engine["sram_count"], engine["total"],
                 average["total"]))
    return rows


def parse_spec(text, option, form):
    """CORNER, a word and a number, from an option's value."""
    parts = text.split(":")
    try:
        if len(parts) != 3:
            raise ValueError
        return parts[0], parts[1], float(parts[2])
    except ValueError:
        raise Failure(f"{option} {text} is not of the form {form}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine", help="command that runs the place-and-route tool's Tcl on a script")
    parser.add_argument("--kit", required=True, help="cell-list folder with views.tsv")
    parser.add_argument("--lane", required=True, help="the lane's build folder")
    parser.add_argument("--top", required=True, help="the top's build folder")
    parser.add_argument("--lane-netlist", help="default: LANE/10_final.v")
    parser.add_argument("--top-netlist", help="default: TOP/10_final.v")
    parser.add_argument("--lane-module", default="exu_lane")
    parser.add_argument("--top-module", default="exu_cluster")
    parser.add_argument("--lane-lef", help="the lane's abstract for the top, default: LANE/views/LANE_MODULE.lef")
    parser.add_argument("--lane-sdc", required=True)
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of the lane's macros")
    parser.add_argument("--macro-lib", action="append", default=[], help="Liberty of the lane's macros, any corner")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--corner", action="append", default=[])
    parser.add_argument("--conditions", action="append", default=[], help="CORNER:VOLTS:CELSIUS of the kit's Liberty")
    parser.add_argument("--max", action="append", default=[],
                        help="CORNER:SCOPE_FIGURE:UW, SCOPE one of " + " ".join(SCOPES) + " and FIGURE one of "
                        + " ".join(FIGURES))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", required=True, help="folder for the sessions' tables and logs")
    parser.add_argument("--out", required=True, help="report path without extension, for .txt and .tsv")
    parser.add_argument("--reuse", action="store_true", help="judge the tables that an earlier run left in --work")
    args = parser.parse_args()
    corners = args.corner or ["SS", "TT"]
    started = time.time()
    failures = []

    try:
        bounds = []
        for spec in args.max:
            corner, figure, bound = parse_spec(spec, "--max", "CORNER:FIGURE:UW")
            scope, _, what = figure.partition("_")
            if corner not in corners or scope not in SCOPES or what not in FIGURES:
                raise Failure(f"--max {spec}: no figure {figure} at {corner} (corners {' '.join(corners)})")
            bounds.append((corner, figure, scope, what, bound))
        expected = {}
        for spec in args.conditions:
            corner, volts, celsius = parse_spec(spec, "--conditions", "CORNER:VOLTS:CELSIUS")
            try:
                expected[corner] = (float(volts), celsius)
            except ValueError:
                raise Failure(f"--conditions {spec} is not of the form CORNER:VOLTS:CELSIUS")
        if not args.engine and not args.reuse:
            raise Failure("no --engine given")

        lane_lef = args.lane_lef or os.path.join(args.lane, "views", f"{args.lane_module}.lef")
        levels = [
            {"role": "lane", "name": os.path.basename(os.path.normpath(args.lane)), "module": args.lane_module,
             "netlist": args.lane_netlist or os.path.join(args.lane, "10_final.v"), "sdc": args.lane_sdc,
             "lefs": args.macro_lef, "libs": args.macro_lib, "blocks": set(), "expect_blocks": {}},
            {"role": "top", "name": os.path.basename(os.path.normpath(args.top)), "module": args.top_module,
             "netlist": args.top_netlist or os.path.join(args.top, "10_final.v"), "sdc": args.top_sdc,
             "lefs": [lane_lef], "libs": [], "blocks": {args.lane_module},
             "expect_blocks": {args.lane_module: args.lanes}},
        ]
        if levels[0]["name"] == levels[1]["name"]:
            raise Failure(f"the lane and the top share the folder name {levels[0]['name']}")

        # Inputs
        inputs = [("cell list", os.path.join(args.kit, "views.tsv"))]
        for level in levels:
            inputs += [("netlist", level["netlist"]), ("SDC", level["sdc"])]
            inputs += [("LEF", path) for path in level["lefs"]] + [("Liberty", path) for path in level["libs"]]
        for what, path in inputs:
            if not os.path.isfile(path):
                raise Failure(f"missing {what}: {path}")
        for level in levels:
            try:
                modules, level["masters"] = read_netlist(level["netlist"])
            except (OSError, UnicodeDecodeError) as error:
                raise Failure(f"unreadable netlist {level['netlist']}: {error}")
            if modules != [level["module"]]:
                raise Failure(f"{level['netlist']} holds the modules {' '.join(modules) or 'none'}, "
                              f"not {level['module']} alone")
            for key in ("netlist", "sdc"):
                level[key] = os.path.abspath(level[key])
            level["lefs"] = [os.path.abspath(path) for path in level["lefs"]]
            level["libs"] = [os.path.abspath(path) for path in level["libs"]]
        args.kit = os.path.abspath(args.kit)
        args.work = os.path.abspath(args.work)
        os.makedirs(args.work, exist_ok=True)
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1

    # One session a level and corner. A session that failed still names the cells that no view gives.
    results = {}
    conditions = {}
    timings = []
    libraries = {}
    for corner in corners:
        for level in levels:
            table = os.path.join(args.work, f"{level['name']}_{corner}.tsv")
            finished = True
            if not args.reuse:
                try:
                    timings.append((level["name"], corner, run_session(args.engine, level, corner, table, args)))
                except (Failure, OSError) as failure:
                    failures.append(str(failure))
                    finished = False
            try:
                session = read_session(table)
            except (Failure, OSError) as failure:
                if finished:
                    failures.append(str(failure))
                continue
            if finished and session["end"] is None:
                failures.append(f"session {level['name']} at {corner} wrote no end line in {table}")
            try:
                for path in session["liberty"]:
                    if path not in libraries:
                        libraries[path] = read_liberty(path)
            except (Failure, OSError, UnicodeDecodeError) as failure:
                failures.append(f"unreadable Liberty: {failure}")
                continue
            seen = Counter(libraries[path][0] for path in session["liberty"] if path not in level["libs"])
            if len(seen) != 1:
                failures.append(f"Liberty of the kit at {corner} is not of one voltage and temperature: {sorted(seen)}")
                continue
            conditions[corner] = (next(iter(seen)), sum(seen.values()))
            averages = {}
            for path in session["liberty"]:
                averages.update(libraries[path][1])
            figures = judge_session(level, corner, session, averages, failures)
            if figures is not None:
                results[(level["role"], corner)] = figures

    for corner, (volts, celsius) in expected.items():
        if corner not in conditions:
            failures.append(f"conditions at {corner} not read")
        elif conditions[corner][0] != (volts, celsius):
            failures.append(f"Liberty of the kit at {corner} is for {conditions[corner][0][0]:g} V and "
                            f"{conditions[corner][0][1]:g} C and not {volts:g} V and {celsius:g} C")

    # Block: the lanes and the top
    for corner in corners:
        if ("lane", corner) in results and ("top", corner) in results:
            results[("block", corner)] = combine(results[("lane", corner)], results[("top", corner)], args.lanes)

    # Report
    names = {"lane": levels[0]["name"], "top": levels[1]["name"], "block": "block"}
    text = ["Leakage of the block from its final netlists", ""]
    text.append(f"  lane  {levels[0]['netlist']} ({levels[0]['module']}, {args.lanes} copies in the top)")
    text.append(f"  top   {levels[1]['netlist']} ({levels[1]['module']}, without the lanes)")
    text.append("")
    text.append("Figures are in uW. Each instance's leakage is the timing engine's, which weighs the Liberty's leakage")
    text.append("of each state by the engine's default state probabilities. The macros' outputs have no function in")
    text.append("their Liberty and take the inputs' default duty of 0.5. The average column is the Liberty's own")
    text.append("figure of each cell without a state, the mean over its states.")
    for corner in corners:
        if corner in conditions:
            (volts, celsius), files = conditions[corner]
            text.append(f"  {corner}: the kit's {files} Liberty files are for {volts:g} V and {celsius:g} C")
    for path in levels[0]["libs"]:
        if path in libraries:
            volts, celsius = libraries[path][0]
            text.append(f"  SRAM macros: {os.path.basename(path)} is for {volts:g} V and {celsius:g} C and serves every"
                        " corner, so their figures are estimates")
    text.append("")
    for corner in corners:
        for scope in SCOPES:
            if (scope, corner) in results:
                title = {"lane": f"{names['lane']} at {corner}, one lane",
                         "top": f"{names['top']} at {corner}, the top without its lanes",
                         "block": f"block at {corner}, {args.lanes} lanes and the top"}[scope]
                text += level_table(title, results[(scope, corner)])

    summary = [("lane", "cells", 1, f"{names['lane']} standard cells"),
               ("top", "cells", 1, f"{names['top']} standard cells"),
               ("block", "cells", 1, "block standard cells"),
               ("block", "lvt", 1, "block LVT cells"),
               ("block", "cells", 2, "block standard cells, average"),
               ("block", "sram", 1, "block SRAM macros, estimate"),
               ("block", "total", 1, "block total, estimate")]
    text.append(f"{'summary':<34}" + "".join(f"{corner:>12}" for corner in corners))
    for scope, what, index, label in summary:
        values = [f"{totals(results[(scope, corner)], index)[what]:>12.3f}" if (scope, corner) in results
                  else f"{'-':>12}" for corner in corners]
        text.append(f"{label:<34}" + "".join(values))
    text.append("")

    # Bounds
    for corner, figure, scope, what, bound in bounds:
        if (scope, corner) not in results:
            failures.append(f"{corner} {figure} not computed, so its bound of {bound:g} uW is not checked")
            continue
        value = totals(results[(scope, corner)])[what]
        if value > bound:
            failures.append(f"{corner} {figure} is {value:.3f} uW above its bound of {bound:g} uW")
        else:
            text.append(f"bound {corner} {figure}: {value:.3f} uW, within {bound:g} uW")

    text += [f"session {name} at {corner}: {seconds:.1f} s" for name, corner, seconds in timings]
    text += [f"FAIL {failure}" for failure in failures]
    block_cells = " ".join(f"{corner} {totals(results[('block', corner)])['cells']:.3f} uW" for corner in corners
                           if ("block", corner) in results)
    text.append(f"leakage: {'FAIL' if failures else 'PASS'}, block standard cells {block_cells or 'not computed'}, "
                f"{len(timings)} sessions, {time.time() - started:.1f} s in all")
    report = "\n".join(text) + "\n"

    rows = []
    for corner in corners:
        for scope in SCOPES:
            if (scope, corner) in results:
                rows += tsv_rows(names[scope], corner, results[(scope, corner)])
    status = 1 if failures else 0
    try:
        with open(args.out + ".txt", "w") as handle:
            handle.write(report)
        with open(args.out + ".tsv", "w") as handle:
            handle.write("level\tcorner\tvt\tclass\tcount\tleakage_uw\taverage_uw\n")
            for level, corner, vt, group, count, leakage, average in rows:
                handle.write(f"{level}\t{corner}\t{vt}\t{group}\t{count}\t{leakage:.4f}\t{average:.4f}\n")
    except OSError as error:
        report += f"FAIL could not write the report: {error}\n"
        status = 1
    print(report, end="")
    return status


if __name__ == "__main__":
    sys.exit(main())
