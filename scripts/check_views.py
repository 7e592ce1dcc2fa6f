#!/usr/bin/env python3
"""Holds a level's timing model to the level's own port timing on its final layout."""

import argparse
import re
import sys
from bisect import bisect_right

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
NOT_COMPARED = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def peek():
        if position >= len(tokens):
            raise ValueError(f"{path}: ends inside a group")
        return tokens[position]

    def take(expected=None):
        nonlocal position
        token = peek()
        if expected and token != expected:
            raise ValueError(f"{path}: '{expected}' expected at token {position}, found '{token}'")
        position += 1
        return token

    def body(group):
        while peek() != "}":
            name = take()
            if peek() == ":":
                take(":")
                value = take()
                while peek() not in (";", "}"):
                    value += " " + take()
                if peek() == ";":
                    take(";")
                group.attributes[name] = value.strip('"')
                continue
            take("(")
            args = []
            while peek() != ")":
                token = take()
                if token != ",":
                    args.append(token.strip('"'))
            take(")")
            if peek() == "{":
                take("{")
                child = Group(name, args)
                body(child)
                take("}")
                group.groups.append(child)
            else:
                if peek() == ";":
                    take(";")
                group.attributes[name] = args

    if take() != "library":
        raise ValueError(f"{path}: no library group")
    take("(")
    library = Group("library", [take()])
    take(")")
    take("{")
    body(library)
    return library


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(item) for item in value.replace(",", " ").split()]


def lookup(table, templates, point):
    """Value of a table at the given variables, between its points as a timer reads it."""
    template = templates.get(table.args[0] if table.args else "scalar")
    values = [numbers(row) for row in table.attributes["values"]]
    if template is None:
        if table.args and table.args[0] != "scalar":
            raise ValueError(f"table template {table.args[0]} not in the library")
        return values[0][0]
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            continue
        if variable not in point:
            raise ValueError(f"table variable {variable} not understood")
        index = table.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
        axes.append((numbers(index), point[variable]))

    def place(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        at = min(max(bisect_right(index, value) - 1, 0), len(index) - 2)
        return at, at + 1, (value - index[at]) / (index[at + 1] - index[at])

    if len(axes) == 1:
        row = values[0] if len(values) == 1 else [row[0] for row in values]
        low, high, weight = place(*axes[0])
        return row[low] + weight * (row[high] - row[low])
    low1, high1, weight1 = place(*axes[0])
    low2, high2, weight2 = place(*axes[1])
    near = values[low1][low2] + weight2 * (values[low1][high2] - values[low1][low2])
    far = values[high1][low2] + weight2 * (values[high1][high2] - values[high1][low2])
    return near + weight1 * (far - near)


def read_model(path):
    """Pins and port arcs of the one cell of a timing model, each read at an ideal edge and no added load."""
    library = parse_liberty(path)
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, one expected")
    pins = []
    for child in cells[0].groups:
        if child.kind == "pin":
            pins.append(child)
        elif child.kind == "bus":
            pins += child.find("pin")

    directions = {}
    clocks = set()
    arcs = {}
    skipped = set()
    unknown = []
    for pin in pins:
        name = pin.args[0]
        directions[name] = pin.attributes.get("direction")
        if pin.attributes.get("clock") == "true":
            clocks.add(name)
        load = float(pin.attributes.get("capacitance", 0.0))
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                 "input_net_transition": 0.0, "total_output_net_capacitance": load}
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", "")
            if kind in NOT_COMPARED:
                skipped.add(kind)
                continue
            if kind in CHECKS:
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
                delays = [CHECKS[kind]]
            elif kind == "rising_edge":
                # Each output has a late group and an early one, which carries an sdf_cond. A lone group is both.
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
                groups = [group for group in pin.find("timing") if group.attributes.get("timing_type") == kind
                          and group.attributes.get("related_pin") == clock]
                if len(groups) == 1:
                    delays = ["min", "max"]
                else:
                    delays = ["min"] if "sdf_cond" in timing.attributes else ["max"]
            else:
                unknown.append(f"{name} {kind} {clock}")
                continue
            for edge, table_name in tables.items():
                found = timing.find(table_name)
                if len(found) != 1:
                    unknown.append(f"{name} {kind} {clock} without one {table_name}")
                    continue
                value = lookup(found[0], templates, point)
                for delay in delays:
                    key = (delay, name, clock, edge)
                    if key in arcs:
                        unknown.append(f"{name} {kind} {clock} {edge} given twice")
                    arcs[key] = value
    return directions, clocks, arcs, skipped, unknown


def read_timing(path):
    directions = {}
    arcs = {}
    header = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port" and len(fields) == 3:
                directions[fields[1]] = fields[2]
            elif fields[0] in ("check", "arc") and len(fields) == 6:
                arcs[(fields[1], fields[2], fields[3], fields[4])] = float(fields[5])
            elif fields[0] in ("layout", "spef", "sdc", "corner") and len(fields) == 2:
                header[fields[0]] = fields[1]
            else:
                raise ValueError(f"{path}:{number}: line not understood")
    for field in ("layout", "spef", "sdc", "corner"):
        if field not in header:
            raise ValueError(f"{path}: no {field} line")
    if not directions:
        raise ValueError(f"{path}: no ports")
    return header, directions, arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--model", action="append", default=[], required=True, help="CORNER:LIBERTY")
    parser.add_argument("--timing", action="append", default=[], required=True, help="CORNER:TABLE")
    parser.add_argument("--bound", type=float, required=True, help="largest difference allowed, ps")
    parser.add_argument("--out", required=True)
    parser.add_argument("--asynchronous", action="append", default=[],
                        help="an input that the constraints bound with set_max_delay, not against a clock edge")
    args = parser.parse_args()

    models = dict(item.split(":", 1) for item in args.model)
    tables = dict(item.split(":", 1) for item in args.timing)
    corners = [corner for corner in models if corner in tables]
    report = []
    failures = []
    if set(models) != set(tables):
        failures.append(f"corners: models at {' '.join(sorted(models))}, timing at {' '.join(sorted(tables))}")

    for corner in corners:
        try:
            model_ports, clocks, model, skipped, unknown = read_model(models[corner])
            header, block_ports, block = read_timing(tables[corner])
        except (OSError, ValueError, KeyError, IndexError) as error:
            failures.append(f"{corner}: inputs not read: {error}")
            continue
        report.append(f"{corner}: {models[corner]} against {header['layout']}"
                      f" with {header['spef']} and {header['sdc']}")
        if header["corner"] != corner:
            failures.append(f"{corner}: the timing table was made at {header['corner']}")

        # Ports and arcs on both sides
        for name in sorted(set(model_ports) | set(block_ports)):
            if model_ports.get(name) != block_ports.get(name):
                failures.append(f"{corner} ports: {name} is {model_ports.get(name, 'absent')} in the model and"
                                f" {block_ports.get(name, 'absent')} in the layout")
        failures += [f"{corner} model: arc not compared: {item}" for item in unknown]
        # A model turns a set_max_delay on an asynchronous input into a setup arc that counts the clock's latency,
        # which the constraints leave out, so those setup arcs are listed apart and not compared.
        apart = sorted(key for key in set(model) | set(block) if key[1] in args.asynchronous and key[0] == "setup")
        for key in apart:
            report.append(f"  asynchronous, not compared: {' '.join(key)} model {model.get(key, float('nan')):.2f}"
                          f" layout {block.get(key, float('nan')):.2f}")
        for key in apart:
            model.pop(key, None)
            block.pop(key, None)

        only_model = sorted(set(model) - set(block))
        only_block = sorted(set(block) - set(model))
        for key in only_model[:10]:
            failures.append(f"{corner} arcs: {' '.join(key)} is in the model, the layout has no such path")
        for key in only_block[:10]:
            failures.append(f"{corner} arcs: {' '.join(key)} is timed in the layout, the model lacks it")
        if len(only_model) + len(only_block) > 20:
            failures.append(f"{corner} arcs: {len(only_model)} only in the model, {len(only_block)} only in the layout")
        timed = {key[1] for key in set(model) | set(block)}
        bare = sorted(name for name in block_ports
                      if name not in timed and name not in clocks and name not in args.asynchronous)
        if bare:
            report.append(f"  {len(bare)} ports without arcs on either side: {' '.join(bare[:8])}"
                          + (" ..." if len(bare) > 8 else ""))
        if skipped:
            report.append(f"  not compared: {' '.join(sorted(skipped))}")

        # Largest difference per arc type
        report.append(f"  {'arc':<7}{'count':>7}{'largest':>10}  {'port (clock, edge)':<40}{'model':>10}{'layout':>10}")
        for kind in ("setup", "hold", "max", "min"):
            keys = [key for key in set(model) & set(block) if key[0] == kind]
            if not keys:
                report.append(f"  {kind:<7}{0:>7}")
                continue
            worst = max(keys, key=lambda key: (abs(model[key] - block[key]), key))
            difference = model[worst] - block[worst]
            where = f"{worst[1]} ({worst[2]}, {worst[3]})"
            report.append(f"  {kind:<7}{len(keys):>7}{difference:>+10.2f}  {where:<40}"
                          f"{model[worst]:>10.2f}{block[worst]:>10.2f}")
            over = sorted((key for key in keys if abs(model[key] - block[key]) > args.bound),
                          key=lambda key: -abs(model[key] - block[key]))
            for key in over[:10]:
                report.append(f"    over the bound: {key[1]} ({key[2]}, {key[3]}) {model[key] - block[key]:+.2f}")
            if over:
                failures.append(f"{corner} {kind}: {len(over)} arcs differ by more than {args.bound:g} ps, the largest"
                                f" {difference:+.2f} ps at {where}")

    report += [f"FAIL {failure}" for failure in failures]
    report.append(f"check_views {args.level}: {'FAIL' if failures else 'PASS'}, the model against the layout at"
                  f" {' '.join(corners) or 'no corner'}, bound {args.bound:g} ps")
    text = "\n".join(report) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
