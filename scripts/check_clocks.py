#!/usr/bin/env python3
"""Holds a final layout's clocks to the skew, insertion-delay and slew limits, from flow/measure_clocks.tcl's tables."""

import argparse
import re
import statistics
import sys
from collections import defaultdict

PORT_SKEW_LIMIT = 30.0


class Failures:
    def __init__(self, lines):
        self.count = 0
        self.lines = lines

    def check(self, ok, what):
        self.say(f"{'PASS' if ok else 'FAIL'} {what}")
        if not ok:
            self.count += 1

    def say(self, line):
        print(line)
        self.lines.append(line)


def read_table(path):
    table = {"registers": [], "slews": [], "clocks": {}, "unclocked": [], "head": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "register":
                    clock, edge, pin, role, latency, at_port = fields[1:7]
                    table["registers"].append((clock, pin, role, float(latency), at_port == "1"))
                elif kind == "slew":
                    pin, direction, cell, slew, clocks = fields[1:6]
                    table["slews"].append((pin, direction, cell, float(slew), set(filter(None, clocks.split(",")))))
                elif kind == "clock":
                    table["clocks"][fields[1]] = float(fields[2])
                elif kind == "unclocked":
                    table["unclocked"].append((fields[1], fields[2]))
                elif kind == "area":
                    table["area"] = [float(value) for value in fields[1:5]]
                elif kind == "unannotated":
                    table["unannotated"] = (int(fields[1]), fields[2] if len(fields) > 2 else "")
                elif kind == "partially_unannotated":
                    table["partially_unannotated"] = int(fields[1])
                elif kind in ("layout", "spef", "sdc", "corner"):
                    table["head"][kind] = fields[1]
                else:
                    raise ValueError(f"unknown row {kind!r}")
            except (ValueError, IndexError) as error:
                raise SystemExit(f"FAIL table: {path} line {number} not understood ({error})")
    return table


def logical_lines(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split(";#", 1)[0].strip()
        if line and not line.startswith("#"):
            yield line


def clock_slew_limits(path):
    """{clock or '*': ps} from the SDC's set_max_transition lines that reach the clock network."""
    limits = {}
    for line in logical_lines(path):
        words = line.split()
        if words[0] != "set_max_transition":
            continue
        options = [word for word in words[1:] if word.startswith("-") and not re.fullmatch(r"-?[0-9.]+", word)]
        values = [word for word in words[1:] if re.fullmatch(r"[0-9.]+", word)]
        objects = re.search(r"\[(.*)\]", line)
        if len(values) != 1 or not objects or set(options) - {"-clock_path", "-data_path", "-rise", "-fall"}:
            raise ValueError(f"{path}: set_max_transition not understood: {line}")
        if "-data_path" in options and "-clock_path" not in options:
            continue
        target = objects.group(1).split()
        if target == ["all_clocks"] or target == ["current_design"]:
            names = ["*"]
        elif target[0] == "get_clocks":
            names = " ".join(target[1:]).strip("{}").split()
        elif target[0] == "get_ports":
            continue
        else:
            raise ValueError(f"{path}: set_max_transition on objects not understood: {line}")
        for name in names:
            limits[name] = min(limits.get(name, float("inf")), float(values[0]))
    return limits


def insertion_limit(settings, level):
    with open(settings) as handle:
        text = handle.read()
    limits = re.search(r"^set cts_insertion_limit \{([^}]*)\}", text, re.M)
    if not limits:
        raise ValueError(f"{settings}: cts_insertion_limit not found")
    words = limits.group(1).split()
    pairs = dict(zip(words[0::2], words[1::2]))
    if level not in pairs:
        return None
    return float(pairs[level])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--table", action="append", required=True, metavar="MODE:CORNER:PATH")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE:PATH")
    parser.add_argument("--settings", required=True, help="flow/route_settings.tcl, for the insertion-delay limit")
    parser.add_argument("--main-clock", default="core_clk")
    parser.add_argument("--target-corner", default="SS")
    parser.add_argument("--port-skew-limit", type=float, default=PORT_SKEW_LIMIT)
    parser.add_argument("--require-slew-limit", action="store_true",
                        help="fail where a mode's SDC sets no slew limit on the clock network")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    rows = []
    failures = Failures(lines)

    # Inputs
    tables = {}
    for entry in args.table:
        mode, corner, path = entry.split(":", 2)
        try:
            tables[mode, corner] = read_table(path)
        except OSError as error:
            failures.check(False, f"table: {mode} {corner} cannot be read ({error})")
    sdcs = dict(entry.split(":", 1) for entry in args.sdc)
    limits = {}
    for mode, path in sdcs.items():
        try:
            limits[mode] = clock_slew_limits(path)
        except (OSError, ValueError) as error:
            failures.check(False, f"sdc: {error}")
    try:
        limit = insertion_limit(args.settings, args.level)
    except (OSError, ValueError) as error:
        failures.check(False, f"settings: {error}")
        limit = None
    missing = sorted({mode for mode, _ in tables} - set(sdcs))
    failures.check(not missing, f"sdc: given for every measured mode{' (none for ' + ' '.join(missing) + ')' if missing else ''}")
    failures.check(any(corner == args.target_corner for _, corner in tables), f"table: the {args.target_corner} corner is measured")

    # Each table must be whole before its figures count
    for (mode, corner), table in sorted(tables.items()):
        label = f"{mode} {corner}"
        failures.check("area" in table and table["clocks"] and table["registers"] and table["slews"],
                       f"table: {label} has area, clocks, registers and slews")
        bare, names = table.get("unannotated", (None, ""))
        failures.check(bare == 0 and table.get("partially_unannotated") == 0,
                       f"parasitics: {label} every loaded net annotated ({bare} drivers without{': ' + names if bare else ''})")
        failures.check(not table["unclocked"], f"clocks: {label} every register reached by its clock"
                       f" ({len(table['unclocked'])} not{': ' + table['unclocked'][0][1] if table['unclocked'] else ''})")

    # Utilization
    area = next((table["area"] for (_, corner), table in sorted(tables.items()) if "area" in table), None)
    if area:
        core, cells, macros, physical = area
        failures.say(f"NOTE utilization: {100 * (cells + macros) / core:.1f}% of a {core:.1f} um2 core "
                     f"(cells {cells:.1f}, macros {macros:.1f}; taps, fill and decaps {physical:.1f} left out)")

    # Arrival, skew and port registers per clock
    rows.append(f"{'mode':6} {'corner':6} {'clock':10} {'registers':>9} {'mean':>8} {'skew':>7} "
                f"{'ports':>6} {'port worst':>10} {'macros':>14}")
    worst_ports = []
    for (mode, corner), table in sorted(tables.items()):
        for clock in sorted(table["clocks"]):
            registers = [row for row in table["registers"] if row[0] == clock and row[2] == "register"]
            if not registers:
                failures.check(False, f"clocks: {mode} {corner} {clock} reaches no register")
                continue
            latencies = [row[3] for row in registers]
            mean = statistics.mean(latencies)
            skew = max(latencies) - min(latencies)
            ports = [(row[3] - mean, row[1]) for row in registers if row[4]]
            worst = max(ports, key=lambda item: abs(item[0])) if ports else (0.0, "")
            macros = [row[3] - mean for row in table["registers"] if row[0] == clock and row[2] == "macro"]
            macro_text = f"{min(macros):+.1f}..{max(macros):+.1f}" if macros else "-"
            rows.append(f"{mode:6} {corner:6} {clock:10} {len(registers):9d} {mean:8.1f} {skew:7.1f} "
                        f"{len(ports):6d} {worst[0]:+10.1f} {macro_text:>14}")
            worst_ports.append((mode, corner, clock, worst, len(ports)))
            if limit is not None and clock == args.main_clock and corner == args.target_corner:
                failures.check(mean <= limit,
                               f"insertion: {mode} {corner} {clock} mean {mean:.1f} within the limit of {limit:.0f}")
    for mode, corner, clock, (offset, pin), count in worst_ports:
        failures.check(abs(offset) <= args.port_skew_limit,
                       f"port skew: {mode} {corner} {clock} {count} port registers within {args.port_skew_limit:.0f} of the mean"
                       f" (worst {offset:+.1f}{' at ' + pin if pin else ''})")
    if limit is None:
        failures.say(f"NOTE insertion: no limit for {args.level} in {args.settings}")

    # Slew on the clock network
    for mode in sorted({mode for mode, _ in tables}):
        mode_limits = limits.get(mode, {})
        worst_by_corner = {}
        for (table_mode, corner), table in sorted(tables.items()):
            if table_mode != mode or not table["slews"]:
                continue
            worst_by_corner[corner] = max(table["slews"], key=lambda row: row[3])
            if not mode_limits:
                continue
            over = []
            for pin, _, cell, slew, clocks in table["slews"]:
                bounds = [mode_limits[name] for name in mode_limits if name == "*" or name in clocks]
                if bounds and slew > min(bounds):
                    over.append((slew - min(bounds), pin, slew, min(bounds)))
            worst = max(over) if over else None
            failures.check(not over, f"clock slew: {mode} {corner} {len(table['slews'])} clock-network pins within the SDC's limit"
                           + (f" ({len(over)} over, worst {worst[1]} {worst[2]:.1f} against {worst[3]:.0f})" if over else ""))
        peaks = ", ".join(f"{corner} {row[3]:.1f} at {row[0]}" for corner, row in sorted(worst_by_corner.items()))
        if not mode_limits and args.require_slew_limit:
            failures.check(False, f"clock slew: {mode} SDC {sdcs.get(mode, '-')} sets no limit on the clock network (highest {peaks})")
        elif not mode_limits:
            failures.say(f"NOTE clock slew: {mode} SDC {sdcs.get(mode, '-')} sets no limit on the clock network (highest {peaks})")
        else:
            failures.say(f"NOTE clock slew: {mode} limits {mode_limits}, highest {peaks}")

    inputs = [f"{mode} {corner}: {table['head'].get('layout')}, {table['head'].get('spef')}, {table['head'].get('sdc')}"
              for (mode, corner), table in sorted(tables.items())]
    report = [f"Clocks of {args.level} (ps, um2)", "", *inputs, "",
              "Mean is the registers' mean clock arrival, skew their spread, port worst the port register farthest",
              "from the mean, and macros the range of macro clock pins about the mean.", "", *rows, "", *lines, "",
              f"{failures.count} failed"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(report) + "\n")
    return 1 if failures.count else 0


if __name__ == "__main__":
    sys.exit(main())
