#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets.

Each item has the key floorplan_ITEM_LEVEL. With --pending, a missed item
whose key the list has is printed as pending, and a listed key under which
nothing fails fails. With --before-placement the floorplan's DEF is judged
for what it holds, and the items that need placed cells are left unjudged
under the level's pending placement row. Exits 1 when a target is missed
and 2 when an input can't be read; every line it prints is a result, and a
check that finds nothing to judge fails.
"""

import argparse
import fnmatch
import re
import sys
import tomllib

import pending

ORIENTS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PLAIN_FLOPS = ("sg13g2_dfrbp_", "sg13g2_dfrbpq_")
SCAN_FLOPS = ("sg13g2_sdfrbp_", "sg13g2_sdfrbpq_", "sg13g2_sdfbbp_")
BUFFERS = ("sg13g2_buf_",)
INVERTERS = ("sg13g2_inv_",)
NOT_LOGIC = ("sg13g2_fill_", "sg13g2_decap_")


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def read_settings(path):
    """Settings of a level's make file, with its includes and $(NAME) references."""
    settings = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        include = re.fullmatch(r"include\s+(\S+)", line)
        if include:
            settings.update(read_settings(include.group(1)))
            continue
        match = re.fullmatch(r"(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
        if not match:
            raise Unreadable(f"{path}:{number}: not a setting: {line}")
        value = match.group(2).strip()
        # make's functions stay as written; no check reads those settings
        for name in re.findall(r"\$\((\w+)\)", value):
            if name in settings:
                value = value.replace(f"$({name})", settings[name])
        settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", read_text(path), re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_lef_supplies(paths):
    """Supply pins of each macro: name to POWER or GROUND."""
    supplies = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", read_text(path), re.S | re.M):
            pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M)
            supplies[name] = {pin: use for pin, pin_body in pins
                              for use in re.findall(r"USE\s+(POWER|GROUND)", pin_body)}
    return supplies


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Unreadable(f"the DEF has no {name} section")
    return match.group(1)


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Unreadable(f"{path} has no units or die area")
    scale = float(units.group(1))
    layout = {"die": [int(value) / scale for value in die.groups()], "components": {}, "pins": {},
              "blockages": [], "rows": [], "nets": {}, "special_layers": set()}

    for name, site, x, y, count, step in re.findall(
            r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        layout["rows"].append((int(x) / scale, int(y) / scale, int(x) / scale + int(count) * int(step) / scale))

    for entry in section(text, "COMPONENTS").split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            raise Unreadable(f"unparsed component: {entry[:80]}")
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        layout["components"][match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    for entry in section(text, "PINS").split(";\n"):
        entry = entry.strip()
        if not entry:
            continue
        name = re.match(r"- (\S+)", entry)
        if not name:
            raise Unreadable(f"unparsed pin: {entry[:80]}")
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        place = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        special = "+ SPECIAL" in entry
        layout["pins"][name.group(1)] = {"layers": layers, "special": special,
                                         "places": [(int(x) / scale, int(y) / scale) for x, y in place]}

    blockages = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if blockages:
        for box in re.findall(r"PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1)):
            layout["blockages"].append([int(value) / scale for value in box])

    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    layout["supply_nets"] = {}
    if special:
        layout["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", special.group(1)))
        for entry in special.group(1).split(";\n"):
            match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
            if match:
                use = re.search(r"\+ USE (\S+)", match.group(2))
                layout["supply_nets"][match.group(1)] = {
                    "use": use.group(1) if use else None,
                    "connections": re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+")[0]),
                    "routed": "+ ROUTED" in match.group(2)}

    for entry in section(text, "NETS").split(";\n"):
        entry = entry.strip()
        match = re.match(r"- (\S+)(.*)", entry, re.S)
        if not match:
            continue
        layout["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    return layout


class Report:
    def __init__(self, level, pending_path):
        self.level = level
        self.gate = pending.Gate(pending_path)

    def result(self, ok, key, what, detail=""):
        self.gate.add(f"floorplan_{key}_{self.level}", ok, detail, label=what)

    def unjudged(self, key, what, reason):
        self.gate.add(f"floorplan_{key}_{self.level}", None, reason, cover=f"{self.level}_place", label=what)


def expanded_halo(component, size, pin_edges, halo_pin, halo_other):
    width, height = size
    if component["orient"] not in ("N", "FS", "S", "FN"):
        width, height = height, width
    halo = {edge: (halo_pin if edge in pin_edges else halo_other) for edge in ("west", "south", "east", "north")}
    x, y = component["x"], component["y"]
    return [x - halo["west"], y - halo["south"], x + width + halo["east"], y + height + halo["north"]]


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def sram_pin_edge(orient):
    # the kit's SRAMs carry every signal pin on their south edge
    return {"N": "south", "FS": "north", "S": "north", "FN": "south"}.get(orient, "side")


def pin_side(place, die):
    x, y = place
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check(args):
    report = Report(args.level, args.pending)
    settings = read_settings(args.settings)
    limits = tomllib.loads(read_text(args.limits))
    layout = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    components = layout["components"]
    die = layout["die"]

    for name in ("DIE_WIDTH", "DIE_HEIGHT", "MACRO_HALO_PIN", "MACRO_HALO_OTHER", "UTILIZATION_TARGET",
                 "MAX_ROUTING_LAYER", "MACRO_MASTERS", "PIN_CLOCK", "PIN_CLOCK_SIDE"):
        if name not in settings:
            raise Unreadable(f"{args.settings} lacks {name}")
    halo_pin = float(settings["MACRO_HALO_PIN"])
    halo_other = float(settings["MACRO_HALO_OTHER"])

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    report.result(abs(width - float(settings["DIE_WIDTH"])) < 0.01 and abs(height - float(settings["DIE_HEIGHT"])) < 0.01,
                  "outline", "outline", f"{width:.2f} x {height:.2f} um")
    if args.level == "ure_top":
        report.result(width * height <= 7.0e6, "die_area", "die area within 7 mm2", f"{width * height / 1e6:.3f} mm2")
        report.result(1.3 <= width / height <= 1.5, "aspect", "landscape near 1.4:1", f"{width / height:.3f}")

    # macros: count, orientation, halos, pin edges
    macros = {name: item for name, item in components.items() if item["master"] in settings["MACRO_MASTERS"].split()}
    expected = {"ure_partition": {"RM_IHPSG13_1P_256x64_c2_bm_bist": 4},
                "ure_top": {"RM_IHPSG13_1P_256x64_c2_bm_bist": 8, "RM_IHPSG13_2P_256x32_c2_bm_bist": 4,
                            "ure_partition": 4}}[args.level]
    for master, count in expected.items():
        found = sum(1 for item in macros.values() if item["master"] == master)
        report.result(found == count, "macro_count", f"macro count {master}", f"{found} of {count}")
    for master in {item["master"] for item in macros.values()}:
        if master not in sizes:
            raise Unreadable(f"no LEF given for {master}")

    keepouts = {}
    for name, item in sorted(macros.items()):
        if item["status"] not in ("FIXED", "FIRM"):
            report.result(False, "macro_fixed", f"macro {name} fixed", item["status"])
            continue
        orient = ORIENTS.get(item["orient"], item["orient"])
        report.result(orient in ("R0", "MX"), "macro_orientation", f"macro {name} orientation", orient)
        edges = ["east"] if item["master"] == "ure_partition" else [sram_pin_edge(item["orient"])]
        box = expanded_halo(item, sizes[item["master"]], edges, halo_pin, halo_other)
        keepouts[name] = box
        covered = any(blockage[0] <= box[0] + 0.01 and blockage[1] <= box[1] + 0.01 and
                      blockage[2] >= box[2] - 0.01 and blockage[3] >= box[3] - 0.01 for blockage in layout["blockages"])
        report.result(covered, "macro_halo", f"macro {name} halo blockage", f"{edges[0]} "
                      f"{halo_pin} um, others {halo_other} um")

    # an SRAM's pin edge must face room for logic: no die edge or macro within two halos
    for name, item in sorted(macros.items()):
        if item["master"] == "ure_partition":
            continue
        edge = sram_pin_edge(item["orient"])
        box = keepouts[name]
        reach = {"south": [box[0], box[1] - 2 * halo_pin, box[2], box[1]],
                 "north": [box[0], box[3], box[2], box[3] + 2 * halo_pin]}.get(edge)
        if reach is None:
            report.result(False, "macro_pins", f"macro {name} pins face logic", "pins on a side edge")
            continue
        inside = reach[1] >= die[1] and reach[3] <= die[3]
        clear = not any(overlaps(reach, keepouts[other]) for other in keepouts if other != name)
        report.result(inside and clear, "macro_pins", f"macro {name} pins face logic", edge)

    # standard cells outside every halo, and utilization
    cells = {name: item for name, item in components.items() if name not in macros}
    unknown = sorted({item["master"] for item in cells.values() if item["master"] not in sizes})
    if unknown:
        raise Unreadable(f"no LEF size for {' '.join(unknown[:5])}")
    inside_halo = []
    cell_area = 0.0
    for name, item in cells.items():
        cell_width, cell_height = sizes[item["master"]]
        if not item["master"].startswith(NOT_LOGIC):
            cell_area += cell_width * cell_height
        if item["status"] == "UNPLACED":
            inside_halo.append(name + " (unplaced)")
            continue
        cell_box = [item["x"], item["y"], item["x"] + cell_width, item["y"] + cell_height]
        if any(overlaps(cell_box, box) for box in keepouts.values()):
            inside_halo.append(name)
    if args.before_placement:
        report.unjudged("cell_halos", "cells outside macro halos", "the cells are not placed")
    else:
        report.result(not inside_halo, "cell_halos", "cells outside macro halos", f"{len(inside_halo)} inside" +
                      (f", such as {inside_halo[0]}" if inside_halo else ""))

    if not layout["rows"]:
        raise Unreadable("the DEF has no rows")
    # free rows: the rows less the parts of them inside a macro's halo
    free = 0.0
    for row in layout["rows"]:
        box = [row[0], row[1], row[2], row[1] + 3.78]
        free += (box[2] - box[0]) * (box[3] - box[1])
        free -= sum(max(0.0, min(box[2], keepout[2]) - max(box[0], keepout[0])) *
                    max(0.0, min(box[3], keepout[3]) - max(box[1], keepout[1])) for keepout in keepouts.values())
    utilization = 100.0 * cell_area / free
    target = float(settings["UTILIZATION_TARGET"])
    # the target holds at synthesis; the clock tree and repair may add 15 %
    if args.before_placement:
        report.result(utilization <= target, "utilization", "utilization", f"{utilization:.1f} % of {free / 1e6:.3f} mm2 "
                      f"of free rows before placement, every cell counted (target {target:.0f} %)")
    else:
        report.result(utilization <= target * 1.15, "utilization", "utilization", f"{utilization:.1f} % of {free / 1e6:.3f} mm2 "
                      f"of free rows (target {target:.0f} %, at most {target * 1.15:.1f} % once placed)")

    # pins: sides and layers
    patterns = {side: settings.get(f"PINS_{side.upper()}", "").split() for side in ("west", "east", "north", "south")}
    clock = settings["PIN_CLOCK"]
    wrong = []
    signal_pins = {name: pin for name, pin in layout["pins"].items() if not pin["special"]}
    for name, pin in signal_pins.items():
        if not pin["places"]:
            wrong.append(f"{name} unplaced")
            continue
        side = pin_side(pin["places"][0], die)
        if name == clock:
            wanted = {"top": "north", "bottom": "south", "left": "west", "right": "east"}.get(
                settings["PIN_CLOCK_SIDE"], settings["PIN_CLOCK_SIDE"])
        else:
            base = name.split("[")[0]
            wanted = next((edge for edge in ("west", "north", "south", "east") if edge != "east" and
                           any(fnmatch.fnmatch(base, pattern) for pattern in patterns[edge])), None)
            if wanted is None and any(fnmatch.fnmatch(base, pattern) for pattern in patterns["east"]):
                wanted = "east"
        if wanted is None:
            wrong.append(f"{name} has no side in the settings")
        elif side != wanted:
            wrong.append(f"{name} on the {side} edge, not {wanted}")
    report.result(bool(signal_pins) and not wrong, "pin_sides", "pin sides", f"{len(signal_pins)} pins" +
                  (f", {len(wrong)} misplaced, such as {wrong[0]}" if wrong else ""))

    top_layer = limits.get("routing", {}).get("top_layer")
    supply_layer = limits.get("routing", {}).get("top_supply_layer")
    if not top_layer or not supply_layer:
        raise Unreadable(f"{args.limits} has no [routing] layers")
    report.result(settings["MAX_ROUTING_LAYER"] == top_layer, "routing_layers", "signal routing layers",
                  f"{settings.get('MIN_ROUTING_LAYER', '?')} to {settings['MAX_ROUTING_LAYER']}, limit {top_layer}")
    high = [name for name, pin in signal_pins.items()
            if any(LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer) for layer in pin["layers"])]
    report.result(not high, "pin_layers", "signal pins within the top routing layer", f"{len(high)} above {top_layer}")
    supply_pins = {name: pin for name, pin in layout["pins"].items() if pin["special"]}
    pin_layers = {layer for pin in supply_pins.values() for layer in pin["layers"]}
    report.result(pin_layers == {supply_layer}, "supply_pins", "supply pins", f"{' '.join(sorted(supply_pins))} on "
                  f"{' '.join(sorted(pin_layers)) or 'no layer'}, limit {supply_layer}")
    above = [layer for layer in layout["special_layers"] if layer in LAYER_ORDER and
             LAYER_ORDER.index(layer) > LAYER_ORDER.index(supply_layer)]
    report.result(bool(layout["special_layers"]) and not above, "grid_layers", "grid layers",
                  f"{' '.join(sorted(layout['special_layers'] & set(LAYER_ORDER)))}")

    # supplies: every supply pin of every master on a routed net of its kind
    supplies = read_lef_supplies(args.lef)
    joined = {}
    for net, item in layout["supply_nets"].items():
        for instance, pin in item["connections"]:
            joined.setdefault((instance, pin), set()).add(net)
    loose = []
    for master in sorted({item["master"] for item in components.values()}):
        for pin, use in sorted(supplies.get(master, {}).items()):
            nets = joined.get(("*", pin), set())
            if not any(layout["supply_nets"][net]["use"] == use and layout["supply_nets"][net]["routed"] for net in nets):
                loose.append(f"{master} {pin}")
    report.result(bool(layout["supply_nets"]) and not loose, "supply_nets", "supply nets",
                  f"{' '.join(sorted(layout['supply_nets'])) or 'none'}" +
                  (f", {len(loose)} supply pins on no routed net of their kind, such as {loose[0]}" if loose else
                   ", every cell's and macro's supply pins joined"))

    # scan: every flop a scan flop, each enable reaching scan_en through buffers only
    plain = [name for name, item in cells.items() if item["master"].startswith(PLAIN_FLOPS)]
    scan = [name for name, item in cells.items() if item["master"].startswith(SCAN_FLOPS)]
    report.result(not plain and (scan or args.level == "ure_top"), "scan_flops", "scan flops",
                  f"{len(scan)} scan flops, {len(plain)} plain")
    driver_of = {}
    net_of = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if pin in ("X", "Y", "Q", "L_HI", "L_LO") or instance == "PIN":
                driver_of.setdefault(net, []).append((instance, pin))
    unreached = []
    for name in scan:
        # walk back through buffers and pairs of inverters to the port
        net = net_of.get((name, "SCE"))
        inverted = False
        for _ in range(200):
            if net is None or ("PIN", "scan_en") in layout["nets"].get(net, []):
                break
            drivers = [item for item in driver_of.get(net, []) if item[0] != "PIN"]
            if len(drivers) != 1:
                net = None
                break
            master = components[drivers[0][0]]["master"]
            if master.startswith(INVERTERS):
                inverted = not inverted
            elif not master.startswith(BUFFERS):
                net = None
                break
            net = net_of.get((drivers[0][0], "A"))
        if inverted or net is None or ("PIN", "scan_en") not in layout["nets"].get(net, []):
            unreached.append(name)
    report.result(not unreached, "scan_enables", "scan enables from scan_en", f"{len(unreached)} of {len(scan)} not reached" +
                  (f", such as {unreached[0]}" if unreached else ""))
    failures = report.gate.judge()
    args.open = report.gate.open
    print("NOTE chain order and length are not judged: the chains are stitched in a later pass")
    if args.before_placement:
        print("NOTE before placement the scan enables have no buffer tree yet, and tie cells and repair buffers "
              "are not counted in utilization")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["ure_partition", "ure_top"])
    parser.add_argument("--def", dest="def_file", help="placed DEF; default build/LEVEL/place/placed.def")
    parser.add_argument("--settings", help="flow settings; default flow/LEVEL.mk")
    parser.add_argument("--limits", help="locked limits; default signoff/LEVEL.limits.toml")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells, SRAMs and partition")
    parser.add_argument("--pending", help="pending list whose floorplan_ITEM_LEVEL rows cover a miss")
    parser.add_argument("--before-placement", action="store_true",
                        help="judge a floorplan's DEF, whose cells are not placed yet")
    args = parser.parse_args()
    args.def_file = args.def_file or f"build/{args.level}/place/placed.def"
    args.settings = args.settings or f"flow/{args.level}.mk"
    args.limits = args.limits or f"signoff/{args.level}.limits.toml"
    try:
        failures = check(args)
    except (Unreadable, pending.Unreadable) as error:
        print(f"FAIL input: {error}")
        return 2
    if failures:
        print(f"{args.level}: floorplan check failed, {failures} misses")
    else:
        print(f"{args.level}: floorplan check passed" + (f" with {args.open} pending" if args.open else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
