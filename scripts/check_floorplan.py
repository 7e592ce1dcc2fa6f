#!/usr/bin/env python3
"""Holds a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict
from fnmatch import fnmatchcase

TARGET_UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.01
SITE_WIDTH = 0.054
TOP_ASPECT = 2.0
LAYER_LIMIT = 7

# Pin sides by group, as the architecture places them
PIN_SIDES = {
    "exu_lane": {
        "north": ["core_clk", "core_rst_n", "scan_*", "seq_*", "cg_en_*"],
        "south": ["ld_*", "st_*", "err_*"],
    },
    "exu_cluster": {
        "north": ["core_clk", "ring_clk", "core_rst_n", "ring_rst_n", "iss_*", "ring_in_*", "ring_out_*",
                  "pm_pdn_req*", "scan_*"],
        "south": ["lsu_*"],
        "west": ["refill_in_*"],
        "east": ["refill_out_*"],
    },
}
REFILL_LAYERS = {"M4", "M6"}
SRAM_NAME = re.compile(r"g_bank\[(\d+)\]\.g_copy\[(\d+)\]")
LANE_NAME = re.compile(r"g_lane\[(\d+)\]\.u_lane")
ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class Failures:
    def __init__(self):
        self.count = 0

    def check(self, ok, what):
        print(f"{'PASS' if ok else 'FAIL'} {what}")
        if not ok:
            self.count += 1


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = words[1]
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": defaultdict(set)}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", entry)
        design["components"][unescape(match.group(1))] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(value) / units for value in halo.groups()] if halo else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", entry)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        design["pins"][match.group(1)] = {
            "net": match.group(2),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        terms = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry))
        design["nets"][unescape(match.group(1))] = {
            "terms": [(unescape(inst), pin) for inst, pin in terms],
            "layers": layers,
        }

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";\n"):
            match = re.search(r"-\s+(\S+)", entry)
            if match:
                design["special_layers"][match.group(1)] |= set(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry))
    return design


def read_settings(paths):
    """Reads the settings files in order, a later file's value standing for an earlier one's, as the flow sources them"""
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def read_record(path):
    with open(path) as handle:
        words = handle.read().split()
    return {key: float(value) for key, value in zip(words[0::2], words[1::2])}


def layer_number(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else 0


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    gaps = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(gaps, key=gaps.get)


def check_settings(settings, failures):
    for key in ("signal_layers", "clock_layers"):
        value = settings.get(key, [""])[0]
        top = value.split("-")[-1]
        failures.check(0 < layer_number(top) <= LAYER_LIMIT, f"settings: {key} {value} ends at or below M{LAYER_LIMIT}")
    for key in ("pin_layers_h", "pin_layers_v"):
        layers = settings.get(key, [])
        failures.check(bool(layers) and all(0 < layer_number(layer) <= LAYER_LIMIT for layer in layers),
                       f"settings: {key} {' '.join(layers)} at or below M{LAYER_LIMIT}")
    power = settings.get("power_layers", [])
    failures.check(sorted(power) == ["M8", "M9"], f"settings: power_layers {' '.join(power)} are M8 and M9")


def check_layers(design, failures):
    high = [name for name, pin in design["pins"].items()
            if pin["use"] not in ("POWER", "GROUND") and pin["layer"] and layer_number(pin["layer"]) > LAYER_LIMIT]
    failures.check(not high, f"layers: no signal pin above M{LAYER_LIMIT} ({len(high)} found)")
    routed = [name for name, net in design["nets"].items() if any(layer_number(layer) > LAYER_LIMIT for layer in net["layers"])]
    failures.check(not routed, f"layers: no signal wire above M{LAYER_LIMIT} ({len(routed)} found)")
    supply_only = {name for name, layers in design["special_layers"].items()
                   if any(layer_number(layer) > LAYER_LIMIT for layer in layers)}
    failures.check(supply_only <= {"VDD", "VSS"}, f"layers: only VDD and VSS above M{LAYER_LIMIT} ({' '.join(sorted(supply_only)) or 'none'})")


def check_utilization(level, record, design, settings, failures):
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    failures.check(abs(die_width - record["die_width"]) < 0.01 and abs(die_height - record["die_height"]) < 0.01,
                   f"floorplan: die {die_width:.3f} x {die_height:.3f} um is the recorded outline")
    utilization = record["utilization"]
    if level == "exu_cluster":
        failures.check(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                       f"floorplan: utilization {100 * utilization:.1f}% near {100 * TARGET_UTILIZATION:.0f}%")
        failures.check(abs(die_width / die_height - TOP_ASPECT) < 0.01,
                       f"floorplan: outline {die_width / die_height:.3f}:1, long edges north and south")
        return

    # The lane takes its share of the field that the top's outline leaves between its bands
    number = lambda key: float(settings[key][0])
    margin = number("core_margin")
    lanes = record["lanes"]
    field_width = (record["top_die_width"] - 2 * margin - (lanes - 1) * number("top_lane_channel")
                   - 2 * number("top_lane_gap"))
    field_height = record["top_die_height"] - 2 * margin - number("top_band_north") - number("top_band_south")
    failures.check(field_width / lanes - SITE_WIDTH - 0.001 <= die_width <= field_width / lanes + 0.001
                   and abs(die_height - field_height) < 0.01,
                   f"floorplan: lane {die_width:.3f} x {die_height:.3f} um fills its share of the top's field "
                   f"({field_width / lanes:.3f} x {field_height:.3f} um)")
    failures.check(utilization < number("place_density"),
                   f"floorplan: lane utilization {100 * utilization:.1f}% below the placement density "
                   f"{number('place_density'):.2f}")


def check_macros(level, design, lef, failures):
    macros = {name: comp for name, comp in design["components"].items()
              if lef.get(comp["master"], {}).get("class") == "BLOCK"}
    failures.check(bool(macros), f"macros: {len(macros)} found")
    for name, comp in sorted(macros.items()):
        ok = comp["halo"] is not None and min(comp["halo"]) > 0
        failures.check(ok and comp["status"] in ("FIXED", "FIRM", "COVER"), f"macros: {name} fixed with a halo")
    if level == "exu_lane":
        columns = defaultdict(list)
        for name, comp in macros.items():
            match = SRAM_NAME.search(name)
            if not match:
                failures.check(False, f"macros: {name} is a register-file copy")
                continue
            columns[int(match.group(1))].append(comp)
        for bank, comps in sorted(columns.items()):
            expected = "MY" if bank % 2 == 0 else "R0"
            orients = {ORIENT.get(comp["orient"], comp["orient"]) for comp in comps}
            xs = {round(comp["x"], 3) for comp in comps}
            failures.check(orients == {expected} and len(xs) == 1,
                           f"macros: bank {bank} is one column in {expected} ({' '.join(sorted(orients))})")
            if bank % 2 == 1 and bank - 1 in columns:
                failures.check(columns[bank - 1][0]["x"] < comps[0]["x"],
                               f"macros: bank {bank - 1} (MY) lies west of bank {bank} (R0), pins facing")
    else:
        lanes = {}
        for name, comp in macros.items():
            match = LANE_NAME.search(name)
            failures.check(bool(match) and ORIENT.get(comp["orient"]) == "R0", f"macros: {name} is a lane in R0")
            if match:
                lanes[int(match.group(1))] = comp
        order = [lanes[index]["x"] for index in sorted(lanes)]
        failures.check(order == sorted(order), "macros: lanes west to east by index")
    return macros


def check_keepouts(design, lef, macros, failures):
    boxes = []
    for comp in macros.values():
        width, height = lef[comp["master"]]["size"]
        if comp["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        left, bottom, right, top = comp["halo"] or [0, 0, 0, 0]
        boxes.append((comp["x"] - left, comp["y"] - bottom, comp["x"] + width + right, comp["y"] + height + top))
    inside = 0
    for name, comp in design["components"].items():
        master = lef.get(comp["master"])
        if comp["x"] is None or master is None or master["class"] == "BLOCK":
            continue
        width, height = master["size"]
        for x0, y0, x1, y1 in boxes:
            if comp["x"] < x1 - 1e-3 and comp["x"] + width > x0 + 1e-3 and comp["y"] < y1 - 1e-3 and comp["y"] + height > y0 + 1e-3:
                inside += 1
                break
    failures.check(inside == 0, f"keep-outs: no cell inside a macro or its halo ({inside} found)")


def check_pins(level, design, macros, failures):
    die = design["die"]
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal.items() if pin["x"] is None]
    failures.check(not unplaced, f"pins: all placed ({len(unplaced)} not)")
    for side, patterns in PIN_SIDES[level].items():
        names = [name for name in signal if any(fnmatchcase(name, pattern) for pattern in patterns)]
        wrong = [name for name in names if signal[name]["x"] is not None and edge_of(signal[name], die) != side]
        failures.check(bool(names) and not wrong, f"pins: {len(names)} of {' '.join(patterns)} on the {side} edge ({len(wrong)} elsewhere)")
    if level != "exu_cluster":
        return
    west = {name[len("refill_in_"):]: pin for name, pin in signal.items() if name.startswith("refill_in_")}
    east = {name[len("refill_out_"):]: pin for name, pin in signal.items() if name.startswith("refill_out_")}
    by_y = lambda pins: [bit for bit, _ in sorted(pins.items(), key=lambda item: item[1]["y"] or 0)]
    failures.check(bool(west) and by_y(west) == by_y(east), f"pins: {len(west)} refill bits in one order on west and east")
    layers = {pin["layer"] for pin in list(west.values()) + list(east.values())}
    failures.check(layers == REFILL_LAYERS, f"pins: refill bits on {' '.join(sorted(layers))}")
    lanes = {int(LANE_NAME.search(name).group(1)): comp for name, comp in macros.items() if LANE_NAME.search(name)}
    if lanes:
        # Word w of a beat belongs to the slice of lane w mod LANES
        placed = 0
        misplaced = 0
        for name, pin in signal.items():
            match = re.match(r"lsu_(?:ld|st)_data\[(\d+)\]$", name)
            if match and pin["x"] is not None:
                placed += 1
                lane = lanes.get((int(match.group(1)) // 32) % len(lanes))
                if lane is None or not lane["x"] <= pin["x"] <= lane["x"] + lane["width"]:
                    misplaced += 1
        failures.check(placed == 256 and misplaced == 0,
                       f"pins: {placed} load-store data pins, each under the lane of its word ({misplaced} elsewhere)")


def trace_clock(design, lef, pins_of, inst, pin):
    """Clock port behind a clock pin, through gates, buffers and inverters."""
    seen = 0
    while seen < 64:
        seen += 1
        net = pins_of.get((inst, pin))
        if net is None:
            return None
        for term_inst, term_pin in design["nets"][net]["terms"]:
            if term_inst == "PIN":
                return term_pin
        driver = None
        for term_inst, term_pin in design["nets"][net]["terms"]:
            master = lef.get(design["components"].get(term_inst, {}).get("master"), {})
            if master.get("pins", {}).get(term_pin) == "OUTPUT":
                driver = term_inst
        if driver is None:
            return None
        master = lef[design["components"][driver]["master"]]
        pin = "CLK" if "CLK" in master["pins"] else "A"
        inst = driver
    return None


def loads_through_buffers(design, lef, pins_of, net, flops):
    """Scan inputs, block scan inputs and scan output ports that a net reaches through buffers and inverters."""
    scan_inputs, blocks, outputs = [], [], []
    pending = [unescape(net)]
    seen = set()
    while pending:
        name = pending.pop()
        if name in seen or name not in design["nets"]:
            continue
        seen.add(name)
        for inst, pin in design["nets"][name]["terms"]:
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    outputs.append(pin)
                continue
            master = lef.get(design["components"].get(inst, {}).get("master"), {})
            if pin == "SI" and inst in flops:
                scan_inputs.append(inst)
            elif master.get("class") == "BLOCK" and pin.startswith("scan_in"):
                blocks.append((inst, pin))
            elif pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", design["components"][inst]["master"]):
                out = pins_of.get((inst, "Y"))
                if out:
                    pending.append(out)
    return scan_inputs, blocks, outputs


def check_scan(level, design, lef, settings, failures):
    scan_flop = settings.get("scan_flops", ["SDFH"])[0]
    async_inputs = set(settings.get("async_inputs", []))
    main_clock = settings.get("main_clock", ["core_clk"])[0]
    pins_of = {}
    for net_name, net in design["nets"].items():
        for term in net["terms"]:
            pins_of[term] = net_name
    flops = {name for name, comp in design["components"].items() if comp["master"].startswith(scan_flop)}
    plain = [name for name, comp in design["components"].items()
             if re.match(r"(DFF|DHL|DLL)", comp["master"])]
    failures.check(bool(flops) and not plain, f"scan: {len(flops)} scan flops, {len(plain)} flops without scan")
    domain = {flop: trace_clock(design, lef, pins_of, flop, "CLK") for flop in flops}

    def source(flop):
        net = pins_of.get((flop, "D"))
        for _ in range(16):
            if net is None:
                return None
            terms = design["nets"][net]["terms"]
            port = [pin for inst, pin in terms if inst == "PIN" and pin in async_inputs]
            if port:
                return ("port", port[0])
            driver = [(inst, pin) for inst, pin in terms
                      if lef.get(design["components"].get(inst, {}).get("master"), {}).get("pins", {}).get(pin) == "OUTPUT"]
            if not driver:
                return None
            inst = driver[0][0]
            master = design["components"][inst]["master"]
            if not re.match(r"(BUF|INV|HB|CKINV)", master):
                return ("register", inst)
            net = pins_of.get((inst, "A"))
        return None

    def first_stage(flop):
        kind = source(flop)
        if kind is None:
            return False
        if kind[0] == "port":
            return True
        return kind[1] in domain and domain[kind[1]] != domain[flop]

    ports = sorted((name for name in design["pins"] if re.match(r"scan_in\[\d+\]$", name)),
                   key=lambda name: int(re.search(r"\d+", name).group()))
    chains_seen = 0
    in_chain = set()
    chain_domains = []
    for port in ports:
        index = int(re.search(r"\d+", port).group())
        net = design["pins"][port]["net"]
        chain = []
        end = None
        while net is not None and len(chain) <= len(flops):
            scan_inputs, blocks, outputs = loads_through_buffers(design, lef, pins_of, net, flops)
            if len(scan_inputs) == 1:
                chain.append(scan_inputs[0])
                net = pins_of.get((scan_inputs[0], "QN"))
            else:
                end = blocks[0] if blocks else (outputs[0] if outputs else None)
                break
        if not chain:
            failures.check(False, f"scan: chain {index} holds scan flops")
            continue
        chains_seen += 1
        in_chain |= set(chain)
        domains = {domain[flop] for flop in chain}
        chain_domains.extend(domains)
        failures.check(len(domains) == 1 and None not in domains,
                       f"scan: chain {index} of {len(chain)} flops in one domain ({' '.join(sorted(map(str, domains)))})")
        failures.check(end is not None, f"scan: chain {index} ends at {end[0] + '/' + end[1] if isinstance(end, tuple) else end}")
        if isinstance(end, str):
            failures.check(end == f"scan_out[{index}]", f"scan: chain {index} leaves by its own port")
        failures.check(not first_stage(chain[-1]), f"scan: chain {index} does not end on a synchronizer's first stage")
    failures.check(chains_seen == len(ports) and len(ports) > 0, f"scan: {chains_seen} chains for {len(ports)} scan_in ports")
    failures.check(in_chain == flops, f"scan: every scan flop is on a chain ({len(flops - in_chain)} off)")
    for other in sorted(set(chain_domains) - {main_clock, None}):
        count = chain_domains.count(other)
        failures.check(count == 1, f"scan: {other} has a chain of its own ({count} chains)")
    if level == "exu_cluster":
        failures.check(len(ports) == 9, f"scan: 9 chains at the top ({len(ports)})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(PIN_SIDES))
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--settings", action="append", required=True,
                        help="the flow's settings, then a configuration's own, in the order the flow sources them")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        settings = read_settings(args.settings)
        record = read_record(args.record)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
    except (OSError, AttributeError, ValueError, KeyError) as error:
        print(f"FAIL check_floorplan could not read its inputs: {error}")
        return 1
    missing = [key for key in ("lanes", "utilization", "die_width", "die_height") if key not in record]
    if args.level == "exu_lane":
        missing += [key for key in ("top_die_width", "top_die_height") if key not in record]
        missing += [key for key in ("core_margin", "top_lane_channel", "top_lane_gap", "top_band_north",
                                    "top_band_south", "place_density") if key not in settings]
    if missing:
        print(f"FAIL check_floorplan: {' '.join(missing)} not in the record or settings")
        return 1
    if not lef:
        print("FAIL check_floorplan: no LEF given")
        return 1

    failures = Failures()
    check_settings(settings, failures)
    check_utilization(args.level, record, floorplan, settings, failures)
    macros = check_macros(args.level, placed, lef, failures)
    for comp in macros.values():
        comp["width"] = lef[comp["master"]]["size"][0]
    check_keepouts(placed, lef, macros, failures)
    check_pins(args.level, placed, macros, failures)
    check_layers(placed, failures)
    check_scan(args.level, placed, lef, settings, failures)
    print(f"check_floorplan {args.level}: {'FAIL, ' + str(failures.count) + ' failed' if failures.count else 'PASS'}")
    return 1 if failures.count else 0


if __name__ == "__main__":
    sys.exit(main())
