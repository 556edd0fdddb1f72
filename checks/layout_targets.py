#!/usr/bin/env python3
"""Hold the final layouts to the specification's floorplan and area targets.

Reads each level's final DEF with the LEF views and judges every target
under its own key against the pending list (layout_ITEM_LEVEL, such as
layout_die_area_ure_top). Exits 1 when a target is missed and not listed,
and 2 when an input can't be read, which fails under layout_input_LEVEL
whatever the list holds.
"""

import argparse
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from pending import Gate, Unreadable as PendingUnreadable  # noqa: E402

# The kit's SRAMs carry every signal pin on one long edge: south in R0 and
# MY, north when mirrored about the x axis.
SRAM_PIN_EDGE = {"N": "south", "FN": "south", "S": "north", "FS": "north"}


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def read_lef(paths):
    masters = {}
    site_height = None
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
            if not size or not kind:
                raise Unreadable(f"{path}: {name} has no SIZE or CLASS")
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)), "class": kind.group(1)}
        site = re.search(r"^SITE\s+CoreSite\b.*?SIZE\s+[\d.]+\s+BY\s+([\d.]+)", text, re.S | re.M)
        if site:
            site_height = float(site.group(1))
    if site_height is None:
        raise Unreadable("no LEF gives the CoreSite row height")
    return masters, site_height


def read_settings(path):
    settings = {}
    for line in read_text(path).splitlines():
        match = re.fullmatch(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_def(path):
    """Die, rows and components; the wiring after the components is not read."""
    layout = {"die": None, "rows": [], "components": {}, "scale": None}
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    with handle:
        section = None
        entry = ""
        expected = None
        for line in handle:
            stripped = line.strip()
            if section == "COMPONENTS":
                if stripped.startswith("END COMPONENTS"):
                    break
                entry += " " + stripped
                if entry.rstrip().endswith(";"):
                    match = re.match(r"\s*- (\S+) (\S+)(.*);", entry)
                    if not match:
                        raise Unreadable(f"unparsed component: {entry.strip()[:80]}")
                    place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
                    layout["components"][match.group(1).replace("\\", "")] = {
                        "master": match.group(2),
                        "placed": bool(place),
                        "x": int(place.group(2)) / layout["scale"] if place else 0.0,
                        "y": int(place.group(3)) / layout["scale"] if place else 0.0,
                        "orient": place.group(4) if place else "N",
                    }
                    entry = ""
                continue
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                layout["scale"] = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", stripped)]
                if len(points) != 4 or layout["scale"] is None:
                    raise Unreadable(f"{path}: the die is not one rectangle after the units")
                layout["die"] = [value / layout["scale"] for value in points]
            elif stripped.startswith("ROW "):
                match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", stripped)
                if not match:
                    raise Unreadable(f"unparsed row: {stripped[:80]}")
                x, y, count, _, step, _ = (int(value) for value in match.groups())
                layout["rows"].append((x / layout["scale"], y / layout["scale"], (x + count * step) / layout["scale"]))
            elif re.match(r"COMPONENTS \d+ ;", stripped):
                section = "COMPONENTS"
                expected = int(stripped.split()[1])
        else:
            raise Unreadable(f"{path} ends before END COMPONENTS")
    if layout["die"] is None or not layout["rows"]:
        raise Unreadable(f"{path} has no die area or no rows")
    if len(layout["components"]) != expected:
        raise Unreadable(f"{path} lists {expected} components and holds {len(layout['components'])}")
    return layout


def footprint(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlap_area(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


class Report:
    def __init__(self, level, gate):
        self.level = level
        self.gate = gate

    def result(self, ok, what, detail, item=None):
        key = f"layout_{item or what.replace(' ', '_')}_{self.level}"
        self.gate.add(key, ok, detail, label=f"{self.level} {what}")


def check_level(level, layout, masters, site_height, settings, targets, report):
    missing = sorted({item["master"] for item in layout["components"].values() if item["master"] not in masters})
    if missing:
        raise Unreadable(f"no LEF for {' '.join(missing[:5])}")
    unplaced = [name for name, item in layout["components"].items() if not item["placed"]]
    if unplaced:
        raise Unreadable(f"{len(unplaced)} components unplaced, such as {unplaced[0]}")
    for name in ("MACRO_HALO_PIN", "MACRO_HALO_OTHER"):
        if name not in settings:
            raise Unreadable(f"the level's settings lack {name}")
    halo_pin = float(settings["MACRO_HALO_PIN"])
    halo_other = float(settings["MACRO_HALO_OTHER"])

    # Free area: the rows less the parts of them inside an SRAM's halo, so
    # that a strip of rows beside the partition column counts, and the
    # column itself does not.
    rows = [(row[0], row[1], row[2], row[1] + site_height) for row in layout["rows"]]
    row_area = sum((row[2] - row[0]) * (row[3] - row[1]) for row in rows)

    # SRAM footprints with their halos, pin edge wider
    reserved = 0.0
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    for name, item in layout["components"].items():
        master = masters[item["master"]]
        if master["class"].startswith("BLOCK"):
            if not item["master"].startswith("RM_IHPSG13_"):
                continue
            box = footprint(item, master)
            edge = SRAM_PIN_EDGE.get(item["orient"])
            if edge is None:
                raise Unreadable(f"SRAM {name} stands in {item['orient']}, with its pins on a side edge")
            halo = {"west": halo_other, "east": halo_other, "south": halo_other, "north": halo_other, edge: halo_pin}
            box = [box[0] - halo["west"], box[1] - halo["south"], box[2] + halo["east"], box[3] + halo["north"]]
            reserved += sum(overlap_area(box, row) for row in rows)
        elif master["class"].startswith("CORE") and "SPACER" not in master["class"]:
            area = master["width"] * master["height"]
            cell_area += area
            # the repair names its hold buffers holdN, and delay cells serve only hold
            if re.fullmatch(r"hold\d+", name) or item["master"].startswith("sg13g2_dlygate"):
                hold_area += area
                hold_count += 1
    free = row_area - reserved
    if free <= 0 or cell_area <= 0:
        raise Unreadable(f"no free core ({free:.0f} um2) or no cells ({cell_area:.0f} um2)")

    target = targets["utilization_pct"]
    tolerance = targets["utilization_tolerance_pct"]
    utilization = 100.0 * cell_area / free
    report.result(abs(utilization - target) <= tolerance, "utilization",
                  f"{utilization:.1f}% ({cell_area / 1e6:.3f} mm2 of cells over {free / 1e6:.3f} mm2 of rows "
                  f"less SRAMs and halos), target {target:.0f}% within {tolerance:.0f} points")
    share = 100.0 * hold_area / cell_area
    report.result(share < targets["hold_buffer_pct"], "hold buffer area",
                  f"{share:.2f}% ({hold_count} cells, {hold_area:.0f} um2 of {cell_area:.0f} um2), "
                  f"limit under {targets['hold_buffer_pct']:.0f}%")

    if level != "ure_top":
        return

    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    area = width * height / 1e6
    report.result(area <= targets["die_area_mm2"], "die area",
                  f"{area:.3f} mm2 ({width:.1f} x {height:.1f} um), limit {targets['die_area_mm2']:.1f} mm2")
    aspect = max(width, height) / min(width, height)
    report.result(abs(aspect - targets["aspect"]) <= targets["aspect_tolerance"], "aspect",
                  f"{aspect:.3f}:1, target {targets['aspect']:.1f}:1 within {targets['aspect_tolerance']:.1f}")

    # channels: the gaps between neighbours in the partition column
    boxes = sorted((footprint(item, masters[item["master"]]), name)
                   for name, item in layout["components"].items() if item["master"] == "ure_partition")
    if len(boxes) != 4:
        raise Unreadable(f"the top holds {len(boxes)} partitions, not 4")
    boxes.sort(key=lambda entry: entry[0][1])
    for index, ((lower, lower_name), (upper, upper_name)) in enumerate(zip(boxes, boxes[1:]), 1):
        gap = upper[1] - lower[3]
        side_by_side = min(lower[2], upper[2]) - max(lower[0], upper[0])
        report.result(0 < gap <= targets["channel_um"] and side_by_side > 0, f"channel {lower_name} to {upper_name}",
                      f"{gap:.2f} um, limit {targets['channel_um']:.0f} um", item=f"channel_{index}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=3, metavar=("NAME", "DEF", "SETTINGS"), required=True,
                        help="a level, its final DEF and its flow settings")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, SRAM and partition LEF files")
    parser.add_argument("--targets", default="checks/targets.toml")
    parser.add_argument("--pending", default="tb/pending")
    args = parser.parse_args()

    unreadable = 0
    try:
        gate = Gate(args.pending)
    except PendingUnreadable as error:
        print(f"FAIL input: {error}")
        return 2
    try:
        targets = tomllib.loads(read_text(args.targets))["floorplan"]
        masters, site_height = read_lef(args.lef)
    except (Unreadable, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL input: {error}")
        return 2
    for level, def_file, settings_file in args.level:
        report = Report(level, gate)
        try:
            layout = read_def(def_file)
            settings = read_settings(settings_file)
            check_level(level, layout, masters, site_height, settings, targets, report)
        except (Unreadable, KeyError) as error:
            # never coverable by a row: no cover key is given
            gate.add(f"layout_input_{level}", None, str(error), label=f"{level} input")
            unreadable += 1
    failures = gate.judge()
    print(f"layout targets: {failures} failed, {gate.open} pending, {unreadable} levels unreadable")
    return 2 if unreadable else 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
