"""Instance classes and Vt flavours of the kit's cells, shared by the Vt and leakage reports."""

import os
import re
from collections import deque

from check_floorplan import unescape

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
FLAVOUR_ORDER = ["RVT", "LVT", "SLVT", "SRAM"]
CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")

CLASSES = ["sequential", "clock", "buffers and inverters", "combinational", "physical"]
PHYSICAL_LEF_CLASSES = {"WELLTAP", "SPACER"}

# Name patterns, from the table that the leakage recovery reads too
PATTERN_TABLE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cell_classes.tsv")
NAMED_CLASSES = ["physical", "clock", "sequential", "buffers and inverters"]


def read_patterns(path):
    """Name pattern of each class, matched from the start of a cell's base name."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != "class\tpattern":
        raise ValueError("the first line is not the header 'class<tab>pattern'")
    patterns = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 2 or fields[0] not in NAMED_CLASSES or fields[0] in patterns:
            raise ValueError(f"unparsed line {number}: {line!r}")
        patterns[fields[0]] = re.compile(fields[1])
    missing = [name for name in NAMED_CLASSES if name not in patterns]
    if missing:
        raise ValueError(f"no pattern for {', '.join(missing)}")
    return patterns


try:
    PATTERNS = read_patterns(PATTERN_TABLE)
except (OSError, ValueError, re.error) as error:
    raise SystemExit(f"FAIL cell classes from {PATTERN_TABLE}: {error}")
PHYSICAL = PATTERNS["physical"]
CLOCK_GATE = PATTERNS["clock"]
SEQUENTIAL = PATTERNS["sequential"]
BUFFER = PATTERNS["buffers and inverters"]


def clock_ports(path):
    with open(path) as handle:
        text = handle.read()
    return re.findall(r"create_clock\b[^\n]*\[get_ports \{?([^\s{}\]]+)\}?\]", text)


def clock_tree(design, lef, ports):
    """Buffers, inverters and clock gates that a clock port reaches before any clock pin."""
    pins_of = {}
    for net_name, net in design["nets"].items():
        for term in net["terms"]:
            pins_of[term] = net_name

    cells = set()
    pending = deque(unescape(design["pins"][port]["net"]) for port in ports)
    seen = set()
    while pending:
        net_name = pending.popleft()
        if net_name in seen or net_name not in design["nets"]:
            continue
        seen.add(net_name)
        for inst, pin in design["nets"][net_name]["terms"]:
            if inst == "PIN" or inst not in design["components"]:
                continue
            master = design["components"][inst]["master"]
            match = CELL_NAME.match(master)
            base = match.group(1) if match else ""
            if BUFFER.match(base):
                follow = True
            elif CLOCK_GATE.match(base):
                follow = pin == "CLK"
            else:
                continue
            if not follow:
                continue
            cells.add(inst)
            for out_pin, direction in lef.get(master, {}).get("pins", {}).items():
                if direction == "OUTPUT" and (inst, out_pin) in pins_of:
                    pending.append(pins_of[(inst, out_pin)])
    return cells


def cell_class(inst, master, lef, clock_cells):
    """(class, flavour) of a kit cell, ("macro", None) for a block, and None for a master that is neither."""
    lef_class = lef.get(master, {}).get("class", "")
    if lef_class == "BLOCK":
        return "macro", None
    match = CELL_NAME.match(master)
    if not match:
        return None
    base, flavour = match.group(1), FLAVOURS[match.group(2)]
    if PHYSICAL.match(base) or lef_class in PHYSICAL_LEF_CLASSES:
        return "physical", flavour
    if CLOCK_GATE.match(base) or inst in clock_cells:
        return "clock", flavour
    if SEQUENTIAL.match(base):
        return "sequential", flavour
    if BUFFER.match(base):
        return "buffers and inverters", flavour
    return "combinational", flavour
