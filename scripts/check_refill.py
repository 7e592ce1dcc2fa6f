#!/usr/bin/env python3
"""Holds the top's refill pass-through to its pin order and its three register stages."""

import argparse
import re
import sys

from check_floorplan import Failures, edge_of, read_def, read_lef

IN_PREFIX = "refill_in_"
OUT_PREFIX = "refill_out_"
STAGES = 3
CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(?:R|L|SL|SRAM)$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for chunk in re.split(r"\bendmodule\b", text):
        header = re.match(r"\s*module\s+(\S+?)\s*\(", chunk)
        if header and header.group(1) == top:
            break
    else:
        raise ValueError(f"no module {top} in {path}")

    ports = {}
    cells = {}
    statements = chunk.split(";")
    for statement in statements[1:]:
        statement = " ".join(statement.split())
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement)
        assign = re.match(rf"assign ({IDENTIFIER}) = ({IDENTIFIER})$", statement)
        instance = re.match(rf"(\S+) ({IDENTIFIER}) \((.*)\)$", statement)
        if declaration:
            kind, high, low, names = declaration.groups()
            if kind == "wire":
                continue
            for name in names.split(","):
                name = net_name(name)
                if high is None:
                    ports[name] = kind
                    continue
                step = 1 if int(low) >= int(high) else -1
                for bit in range(int(high), int(low) + step, step):
                    ports[f"{name}[{bit}]"] = kind
        elif assign:
            cells[f"assign {assign.group(1)}"] = ("assign", {"A": net_name(assign.group(2)), "Y": net_name(assign.group(1))})
        elif instance:
            master, name, body = instance.groups()
            pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
            if len(pins) != body.count("."):
                raise ValueError(f"unparsed connections of {name} in {path}")
            cells[net_name(name)] = (master, {pin: net_name(net) for pin, net in pins.items() if net})
        else:
            raise ValueError(f"unparsed statement in {path}: {statement[:80]}")
    if not cells:
        raise ValueError(f"no cells in {top} of {path}")
    return ports, cells


class Netlist:
    def __init__(self, ports, cells, lef):
        self.ports = ports
        self.cells = cells
        self.lef = lef
        self.drivers = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "OUTPUT":
                    self.drivers.setdefault(net, []).append((name, pin))

    def direction(self, master, pin):
        if master == "assign":
            return "OUTPUT" if pin == "Y" else "INPUT"
        return self.lef.get(master, {}).get("pins", {}).get(pin)

    def base(self, name):
        master = self.cells[name][0]
        match = CELL_NAME.match(master)
        return match.group(1) if match else master

    def source(self, net):
        """First driver behind a net that is not a buffer or inverter, and the inversions on the way."""
        inversions = 0
        for _ in range(64):
            if self.ports.get(net) == "input":
                return ("port", net), inversions
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return ("undriven" if not drivers else "contended", net), inversions
            name, pin = drivers[0]
            base = self.base(name)
            if base == "assign" or BUFFER.match(base):
                net = self.cells[name][1].get("A")
            elif INVERTER.match(base):
                inversions += 1
                net = self.cells[name][1].get("A")
            elif FLOP.match(base):
                return ("flop", name), inversions + (1 if pin == "QN" else 0)
            else:
                return ("logic", f"{name} ({self.cells[name][0]})"), inversions
        return ("loop", net), inversions

    def clock_port(self, flop):
        net = self.cells[flop][1].get("CLK")
        for _ in range(64):
            if net in self.ports:
                return net
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            name = drivers[0][0]
            base = self.base(name)
            if base == "assign" or BUFFER.match(base) or INVERTER.match(base):
                net = self.cells[name][1].get("A")
            elif CLOCK_GATE.match(base):
                net = self.cells[name][1].get("CLK")
            else:
                return None
        return None


def check_pins(design, failures):
    signal = design["pins"]
    west = {name[len(IN_PREFIX):]: pin for name, pin in signal.items() if name.startswith(IN_PREFIX)}
    east = {name[len(OUT_PREFIX):]: pin for name, pin in signal.items() if name.startswith(OUT_PREFIX)}
    failures.check(bool(west) and set(west) == set(east),
                   f"pins: {len(west)} {IN_PREFIX}* and {len(east)} {OUT_PREFIX}* pins, bit for bit")
    unplaced = [bit for bit, pin in list(west.items()) + list(east.items()) if pin["x"] is None]
    failures.check(not unplaced, f"pins: every refill pin placed ({len(unplaced)} not)")
    if unplaced:
        return west, east
    off_west = [bit for bit, pin in west.items() if edge_of(pin, design["die"]) != "west"]
    off_east = [bit for bit, pin in east.items() if edge_of(pin, design["die"]) != "east"]
    failures.check(not off_west, f"pins: {IN_PREFIX}* on the west edge ({len(off_west)} elsewhere{': ' + off_west[0] if off_west else ''})")
    failures.check(not off_east, f"pins: {OUT_PREFIX}* on the east edge ({len(off_east)} elsewhere{': ' + off_east[0] if off_east else ''})")

    for side, pins in (("west", west), ("east", east)):
        heights = [pin["y"] for pin in pins.values()]
        failures.check(len(set(heights)) == len(heights), f"pins: every {side} refill pin at its own height")
    west_order = sorted(west, key=lambda bit: west[bit]["y"])
    east_order = sorted(east, key=lambda bit: east[bit]["y"])
    differ = [(place, left, right) for place, (left, right) in enumerate(zip(west_order, east_order)) if left != right]
    detail = f", first at place {differ[0][0]} from the south: {differ[0][1]} west, {differ[0][2]} east" if differ else ""
    failures.check(not differ and len(west_order) == len(east_order),
                   f"pins: one bit order south to north on both edges ({len(differ)} places differ{detail})")
    return west, east


def check_stages(netlist, bits, clock, failures):
    wrong = []
    flops = set()
    for bit in sorted(bits):
        out_port = OUT_PREFIX + bit
        if netlist.ports.get(out_port) != "output":
            wrong.append(f"{out_port} is no output of the netlist")
            continue
        chain = []
        inversions = 0
        kind, name = "port", out_port
        net = out_port
        for _ in range(STAGES + 1):
            (kind, name), count = netlist.source(net)
            inversions += count
            if kind != "flop":
                break
            chain.append(name)
            net = netlist.cells[name][1].get("D")
        if len(chain) != STAGES or kind != "port" or name != IN_PREFIX + bit:
            found = f"{len(chain)} stages then {kind} {name}" if len(chain) <= STAGES else f"more than {STAGES} stages"
            wrong.append(f"{out_port}: {found}")
            continue
        if inversions % 2:
            wrong.append(f"{out_port}: inverted on the way")
            continue
        clocks = {netlist.clock_port(flop) for flop in chain}
        if clocks != {clock}:
            wrong.append(f"{out_port}: stages on {' '.join(sorted(map(str, clocks)))}")
            continue
        if flops & set(chain):
            wrong.append(f"{out_port}: shares a stage with another bit")
        flops |= set(chain)
    failures.check(bool(bits) and not wrong,
                   f"stages: {len(bits) - len(wrong)} of {len(bits)} refill bits through {STAGES} {clock} flops and"
                   f" buffers only from the same input bit")
    for line in wrong[:10]:
        print(f"  {line}")
    if len(wrong) > 10:
        print(f"  ... {len(wrong) - 10} more")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        design = read_def(args.layout)
        ports, cells = read_netlist(args.netlist, args.top)
    except (OSError, AttributeError, ValueError, KeyError) as error:
        print(f"FAIL check_refill could not read its inputs: {error}")
        return 1
    if not lef:
        print("FAIL check_refill: no LEF given")
        return 1

    failures = Failures()
    west, east = check_pins(design, failures)

    # The netlist's ports and the layout's pins name the same bits
    declared = {name[len(IN_PREFIX):] for name, kind in ports.items() if name.startswith(IN_PREFIX) and kind == "input"}
    failures.check(declared == set(west), f"ports: the netlist declares the {len(declared)} refill bits that the layout pins")
    check_stages(Netlist(ports, cells, lef), set(west) & set(east), args.clock, failures)

    print(f"check_refill {args.top}: {'FAIL, ' + str(failures.count) + ' failed' if failures.count else 'PASS'}")
    return 1 if failures.count else 0


if __name__ == "__main__":
    sys.exit(main())
