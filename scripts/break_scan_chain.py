#!/usr/bin/env python3
"""Copy of a netlist with one scan chain broken: a flop's scan input is rewired past its predecessor."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")


def fail(message):
    print(f"FAIL break_scan_chain: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--case", required=True, help="file with the line 'chain C position P'")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    case = Path(args.case).read_text()
    match = re.search(r"^chain (\d+) position (\d+)$", case, re.M)
    if not match:
        fail(f"no 'chain C position P' line in {args.case}")
    chain, position = int(match.group(1)), int(match.group(2))
    if position < 2:
        fail("the position must leave a predecessor to skip")

    text = Path(args.netlist).read_text()
    sinks = defaultdict(list)
    instances = {}
    for found in INSTANCE.finditer(text):
        cell, name, body = found.groups()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances[name] = (cell, pins, found)
        for pin, net in pins.items():
            sinks[net].append((name, pin))

    # Walk the chain from its port, through buffers, flop by flop
    flops = []
    net = f"scan_in[{chain}]"
    while True:
        frontier = [net]
        step = None
        seen = set()
        while frontier and step is None:
            current = frontier.pop()
            seen.add(current)
            for name, pin in sinks.get(current, []):
                cell, pins, _ = instances[name]
                if pin == "SI" and cell.startswith("SDF"):
                    step = name
                    break
                if pin == "A" and BUFFER.match(cell) and pins.get("Y") not in seen:
                    frontier.append(pins["Y"])
        if step is None:
            break
        flops.append(step)
        net = instances[step][1]["QN"]
    if len(flops) < position:
        fail(f"chain {chain} has {len(flops)} flops in {args.netlist}, fewer than position {position}")

    target = flops[position - 1]
    bypassed = flops[position - 2]
    new_net = instances[bypassed][1]["SI"]
    cell, pins, found = instances[target]
    body = found.group(3)
    new_body, count = re.subn(r"\.SI\(\s*(\\\S+ |[^()\s]+)\s*\)", lambda _: f".SI({new_net})", body)
    if count != 1:
        fail(f"{target} has {count} SI connections")
    start, end = found.span(3)
    Path(args.out).write_text(
        f"// Broken copy of {args.netlist}, written by scripts/break_scan_chain.py from {args.case}\n"
        + text[:start] + new_body + text[end:]
    )
    print(f"break_scan_chain: chain {chain} has {len(flops)} flops; {target} now takes {new_net}, "
          f"so {bypassed} leaves the chain")


if __name__ == "__main__":
    main()
