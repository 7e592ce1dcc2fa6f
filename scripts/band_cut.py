#!/usr/bin/env python3
"""Band of each cell of the top, so that paths cross the lane field as seldom as they can and nets as few.

Input, one item a line:
    cells COUNT
    anchor CELL S|N
    net DRIVER SINK ...   where each is a cell's index, S or N for a port or lane pin in that band, and a
                          DRIVER of - for a net without one
Output: one line per cell, "CELL S|N", then "fixed COUNT" for the gates that their paths' ends placed, "moved
COUNT" for the moves of the cut's gates to their loads' or drivers' band, and "cut WEIGHT", the nets that cross.
"""

import argparse
import collections
import sys


class Flow:
    def __init__(self, nodes):
        self.head = [[] for _ in range(nodes)]
        self.to = []
        self.cap = []

    def edge(self, a, b, cap):
        self.head[a].append(len(self.to))
        self.to.append(b)
        self.cap.append(cap)
        self.head[b].append(len(self.to))
        self.to.append(a)
        self.cap.append(0)

    def levels(self, source):
        level = [-1] * len(self.head)
        level[source] = 0
        queue = collections.deque([source])
        while queue:
            node = queue.popleft()
            for e in self.head[node]:
                if self.cap[e] > 0 and level[self.to[e]] < 0:
                    level[self.to[e]] = level[node] + 1
                    queue.append(self.to[e])
        return level

    def maxflow(self, source, sink):
        total = 0
        while True:
            level = self.levels(source)
            if level[sink] < 0:
                return total
            nxt = [0] * len(self.head)
            while True:
                pushed = self.augment(source, sink, level, nxt)
                if not pushed:
                    break
                total += pushed

    def augment(self, source, sink, level, nxt):
        # Walks one path of the level graph without recursion, since the paths are longer than Python's recursion
        # limit allows.
        path = []
        node = source
        while node != sink:
            heads = self.head[node]
            while nxt[node] < len(heads):
                e = heads[nxt[node]]
                if self.cap[e] > 0 and level[self.to[e]] == level[node] + 1:
                    break
                nxt[node] += 1
            else:
                if node == source:
                    return 0
                level[node] = -1
                e = path.pop()
                node = self.to[e ^ 1]
                nxt[node] += 1
                continue
            path.append(e)
            node = self.to[e]
        pushed = min(self.cap[e] for e in path)
        for e in path:
            self.cap[e] -= pushed
            self.cap[e ^ 1] += pushed
        return pushed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("graph")
    parser.add_argument("out")
    args = parser.parse_args()

    cells = None
    anchors = {}
    nets = []
    with open(args.graph) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "cells" and len(words) == 2:
                cells = int(words[1])
            elif words[0] == "anchor" and len(words) == 3 and words[2] in ("S", "N"):
                anchors[int(words[1])] = words[2]
            elif words[0] == "net" and len(words) >= 3:
                nets.append((words[1], words[2:]))
            else:
                sys.exit(f"band_cut: line {number} not understood: {line.strip()}")
    if cells is None:
        sys.exit("band_cut: no cell count")
    for cell in anchors:
        if not 0 <= cell < cells:
            sys.exit(f"band_cut: anchor {cell} out of range")

    # Start and end bands as masks (1 south, 2 north)
    mask = {"S": 1, "N": 2}
    inputs = [[] for _ in range(cells)]
    outputs = [[] for _ in range(cells)]
    for driver, sinks in nets:
        for sink in sinks:
            if sink not in mask:
                cell = int(sink)
                if not 0 <= cell < cells:
                    sys.exit(f"band_cut: cell {cell} out of range")
                inputs[cell].append(driver)
        if driver not in mask and driver != "-":
            cell = int(driver)
            if not 0 <= cell < cells:
                sys.exit(f"band_cut: cell {cell} out of range")
            outputs[cell].extend(sinks)

    def side_of(pin, masks):
        if pin == "-":
            return 0
        if pin in mask:
            return mask[pin]
        cell = int(pin)
        return mask[anchors[cell]] if cell in anchors else masks[cell]

    starts = [0] * cells
    ends = [0] * cells
    for masks, links in ((starts, inputs), (ends, outputs)):
        changed = True
        while changed:
            changed = False
            for cell in range(cells):
                if cell in anchors:
                    continue
                value = masks[cell]
                for pin in links[cell]:
                    value |= side_of(pin, masks)
                if value != masks[cell]:
                    masks[cell] = value
                    changed = True
    # A gate whose paths all start in one band and end in that band or both, or end in one band and start in both,
    # takes that band, so that no path through it crosses the field more often than its ends need.
    fixed = dict(anchors)
    by_ends = 0
    for cell in range(cells):
        if cell in anchors:
            continue
        start, end = starts[cell], ends[cell]
        if start in (1, 2) and end in (1, 2) and start != end:
            continue
        for value in (start, end):
            if value in (1, 2):
                fixed[cell] = "S" if value == 1 else "N"
                by_ends += 1
                break

    # The other gates take the band that makes the fewest nets cross, a minimum cut between the fixed cells of both
    # bands with each net an edge of weight 1 (Lawler's construction), by Dinic's maximum flow.
    infinite = len(nets) + 1
    source, sink = cells, cells + 1
    flow = Flow(cells + 2 + 2 * len(nets))
    for cell, band in fixed.items():
        if band == "S":
            flow.edge(source, cell, infinite)
        else:
            flow.edge(cell, sink, infinite)
    for index, (driver, sinks) in enumerate(nets):
        enter = cells + 2 + 2 * index
        leave = enter + 1
        flow.edge(enter, leave, 1)
        for pin in set(sinks + ([driver] if driver != "-" else [])):
            if pin == "S":
                flow.edge(source, enter, infinite)
            elif pin == "N":
                flow.edge(leave, sink, infinite)
            else:
                cell = int(pin)
                if not 0 <= cell < cells:
                    sys.exit(f"band_cut: cell {cell} out of range")
                flow.edge(cell, enter, infinite)
                flow.edge(leave, cell, infinite)

    weight = flow.maxflow(source, sink)
    # Of the cuts of least weight, the cells reached from the source give the one with the fewest cells south.
    south = [level >= 0 for level in flow.levels(source)]
    for cell, band in fixed.items():
        if (band == "S") != south[cell]:
            sys.exit(f"band_cut: fixed cell {cell} cut from its band")

    # The cut counts nets, not paths, so a path through its gates can go back and forth. Each of its gates moves to
    # its loads' band where they all share one, or else its drivers', so that a path crosses at the gate's input or
    # not at all.
    side = ["S" if value else "N" for value in south]

    def bands(pins):
        return {pin if pin in mask else side[int(pin)] for pin in pins if pin != "-"}
    moved = 0
    for _ in range(100):
        changed = False
        for cell in range(cells):
            if cell in fixed:
                continue
            for pins in (outputs[cell], inputs[cell]):
                found = bands(pins)
                if len(found) == 1:
                    band = found.pop()
                    if band != side[cell]:
                        side[cell] = band
                        moved += 1
                        changed = True
                    break
        if not changed:
            break
    else:
        sys.exit("band_cut: the gates between the bands did not settle in 100 rounds")
    south = [band == "S" for band in side]
    weight = sum(1 for driver, sinks in nets if len(bands(sinks + [driver])) == 2)
    with open(args.out, "w") as handle:
        for cell in range(cells):
            handle.write(f"{cell} {'S' if south[cell] else 'N'}\n")
        handle.write(f"fixed {by_ends}\n")
        handle.write(f"moved {moved}\n")
        handle.write(f"cut {weight}\n")


if __name__ == "__main__":
    main()
