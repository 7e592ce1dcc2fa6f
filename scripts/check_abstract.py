#!/usr/bin/env python3
"""Holds a level's LEF abstract to its GDS: pins, obstructions over the drawn metal, and the supply layer."""

import argparse
import re
import sys

import klayout.db as db

LAYER_MAP = re.compile(r"'(\w+)(\.PIN|\.LABEL)? : (\d+)/(\d+)'")


def read_layer_map(path):
    """Drawing, pin and label layers of each metal, from the kit's KLayout technology."""
    with open(path) as handle:
        text = handle.read()
    layers = {}
    for name, purpose, number, datatype in LAYER_MAP.findall(text):
        if re.fullmatch(r"M\d+", name):
            layers.setdefault(name, {})[purpose or "drawing"] = (int(number), int(datatype))
    metals = {name: kinds for name, kinds in layers.items() if len(kinds) == 3}
    if not metals:
        raise ValueError(f"{path}: no metal with drawing, pin and label layers")
    return metals


def read_lef(path, top):
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    shapes = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            if words[0] == "MACRO":
                if macro is not None:
                    raise ValueError(f"{where}: a second macro")
                macro = words[1]
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "PORT":
                shapes = pin["shapes"]
            elif words[0] == "OBS":
                shapes = []
                obstructions = shapes
            elif words[0] == "LAYER" and shapes is not None:
                layer = words[1]
            elif words[0] == "RECT" and shapes is not None and layer:
                if words[1] == "MASK" or len(words) != 6:
                    raise ValueError(f"{where}: rectangle not understood")
                shapes.append((layer, tuple(round(float(value) * 1000) for value in words[1:5])))
            elif words[0] == "END":
                if len(words) == 1:
                    shapes = None
                    layer = None
                elif pin is not None and pins.get(words[1]) is pin:
                    pin = None
            elif shapes is not None:
                raise ValueError(f"{where}: '{words[0]}' in a port or obstruction")
    if macro != top:
        raise ValueError(f"{path}: macro {macro}, not {top}")
    if size is None or not pins:
        raise ValueError(f"{path}: no size or no pins")
    return size, pins, obstructions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--supply-layer", required=True)
    args = parser.parse_args()

    try:
        metals = read_layer_map(args.tech)
        size, pins, obstructions = read_lef(args.lef, args.top)
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, ValueError, IndexError, RuntimeError) as error:
        print(f"FAIL check_abstract could not read its inputs: {error}")
        return 1
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL check_abstract: no cell {args.top} in {args.gds}")
        return 1

    # The LEF's rectangles are kept in nanometres, and the GDS counts in its own unit
    scale = round(0.001 / layout.dbu)
    failures = []

    def gds_layer(metal, purpose):
        number, datatype = metals[metal][purpose]
        return layout.find_layer(number, datatype)

    def boxes(rects):
        return [db.Box(*(value * scale for value in rect)) for rect in rects]

    # Outline
    die = db.Box(0, 0, round(size[0] * 1000) * scale, round(size[1] * 1000) * scale)
    if not top.bbox().inside(die):
        failures.append(f"outline: the GDS reaches {top.bbox()}, outside the LEF's {size[0]:g} x {size[1]:g} um")

    unknown = sorted({layer for pin in pins.values() for layer, _ in pin["shapes"]} - set(metals))
    if unknown:
        failures.append(f"pins: layers {' '.join(unknown)} have no pin layer in the map")

    # Pin shapes and labels, at the top cell only
    gds_pins = {}
    labels = {}
    for metal in metals:
        index = gds_layer(metal, ".PIN")
        if index is not None:
            gds_pins[metal] = {(box.left, box.bottom, box.right, box.top) for box in
                               (shape.bbox() for shape in top.shapes(index).each() if not shape.is_text())}
        index = gds_layer(metal, ".LABEL")
        if index is not None:
            for shape in top.shapes(index).each(db.Shapes.STexts):
                labels.setdefault(shape.text.string, []).append((metal, db.Point(shape.text.x, shape.text.y)))

    matched = {metal: set() for metal in gds_pins}
    supply = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    wrong = []
    for name, pin in sorted(pins.items()):
        if not pin["shapes"]:
            wrong.append(f"{name} has no shape")
        for layer, rect in pin["shapes"]:
            gds_rect = tuple(value * scale for value in rect)
            if gds_rect not in gds_pins.get(layer, set()):
                where = " ".join(f"{value / 1000:g}" for value in rect)
                wrong.append(f"{name} {layer} {where} has no pin shape in the GDS")
                continue
            matched[layer].add(gds_rect)
        own = list(zip((layer for layer, _ in pin["shapes"]), boxes(rect for _, rect in pin["shapes"])))
        points = labels.get(name, [])
        if not any(metal == layer and box.contains(point) for metal, point in points for layer, box in own):
            wrong.append(f"{name} has no label on its own shape in the GDS")
    extra = [(metal, rect) for metal, rects in gds_pins.items() for rect in sorted(rects - matched[metal])]
    strays = sorted(set(labels) - set(pins))
    failures += [f"pins: {item}" for item in wrong[:10]]
    if len(wrong) > 10:
        failures.append(f"pins: {len(wrong) - 10} more pin faults")
    if extra:
        failures.append(f"pins: {len(extra)} GDS pin shapes that the LEF lacks, such as {extra[0][0]} {extra[0][1]}")
    if strays:
        failures.append(f"pins: {len(strays)} GDS labels that name no LEF pin, such as {strays[0]}")

    # Supply pins only on the layer where the parent connects
    uses = {pin["use"] for pin in supply.values()}
    if uses != {"POWER", "GROUND"}:
        failures.append(f"supply: pins of use {' '.join(sorted(uses)) or 'none'}, both POWER and GROUND expected")
    for name, pin in sorted(supply.items()):
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if layers != [args.supply_layer]:
            failures.append(f"supply: {name} on {' '.join(layers) or 'no layer'}, not on {args.supply_layer} alone")

    # Obstructions must cover the drawn metal, with the pins. A layer blocked over the whole outline is covered
    # by the outline check above, which spares the flat region of a large level.
    covered = []
    for metal in sorted(metals, key=lambda name: int(name[1:])):
        index = gds_layer(metal, "drawing")
        if index is None or top.bbox_per_layer(index).empty():
            continue
        blocked = boxes(rect for layer, rect in obstructions if layer == metal)
        if any(box.contains(die.p1) and box.contains(die.p2) for box in blocked):
            covered.append(f"{metal} whole")
            continue
        cover = db.Region(blocked) + db.Region(boxes(rect for pin in pins.values() for layer, rect in pin["shapes"]
                                                     if layer == metal))
        bare = db.Region(top.begin_shapes_rec(index)) - cover
        if bare.is_empty():
            covered.append(f"{metal} at {len(blocked)} shapes")
        else:
            failures.append(f"obstructions: {metal} has {bare.count()} drawn shapes outside the LEF's obstructions and"
                            f" pins, within {bare.bbox().to_dtype(layout.dbu)} um")

    signal = len(pins) - len(supply)
    print(f"pins: {signal} signal pins, {sum(len(rects) for rects in matched.values())} GDS pin shapes matched")
    print(f"supply: {' '.join(sorted(supply)) or 'no pins'}, held to {args.supply_layer}")
    print(f"obstructions: {', '.join(covered)}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_abstract {args.top}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
