#!/usr/bin/env python3
"""Share the die between the partition column and the top's region.

The partition's width is chosen so that both levels end at the same
utilization, from each level's synthesized cell area and flop count plus the
growth that the partition showed from synthesis to its final layout. The
figures are printed, and the width is written as a make include.
"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan  # noqa: E402

# The partition's run partition_final (runs/partition_routing.rst): cell
# area at synthesis and on the final layout, and its flops, each replaced
# by a scan flop.
REFERENCE_RUN = "partition_final"
REFERENCE_SYNTHESIZED = 315562.0
REFERENCE_FINAL = 426760.0
REFERENCE_FLOPS = 4353

SCAN_TWINS = {"sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
              "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}


def read_settings(path, split="flow/die_split.mk"):
    known = {}
    if os.path.exists(split):
        with open(split) as handle:
            for line in handle:
                match = re.fullmatch(r"\s*(\w+)\s*=\s*(\S+)\s*", line)
                if match:
                    known[match.group(1)] = match.group(2)
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*", line)
            if match:
                value = match.group(2)
                reference = re.fullmatch(r"\$\((\w+)\)", value)
                settings[match.group(1)] = known.get(reference.group(1), value) if reference else value
    return settings


def number(settings, name, path):
    try:
        return float(settings[name])
    except (KeyError, ValueError):
        sys.exit(f"die split: {path} gives no number for {name}")


def cell_areas(liberty):
    with open(liberty) as handle:
        text = handle.read()
    return {name: float(area) for name, area in re.findall(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{.*?area\s*:\s*([\d.]+)", text, re.S)}


def synthesized(report, macros):
    """Standard-cell area and flops of one level from synthesis's cell report."""
    with open(report) as handle:
        text = handle.read()
    total = re.search(r"^\s*\d+\s+([\d.]+)\s+cells\s*$", text, re.M)
    if not total:
        sys.exit(f"die split: {report} has no cell total")
    area = float(total.group(1))
    flops = {}
    for count, cell_area, name in re.findall(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", text, re.M):
        if name in macros:
            area -= float(cell_area)
        elif name in SCAN_TWINS:
            flops[name] = int(count)
    if not flops:
        sys.exit(f"die split: {report} lists no flops")
    return area, flops


def reserved_area(slots, sizes, core, halo_pin, halo_other):
    """SRAM footprints with their halos, pin edge wider, inside the core."""
    total = 0.0
    for slot in slots:
        width, height = sizes[slot["master"]]
        below = halo_pin if slot["pin_edge"] == "south" else halo_other
        above = halo_pin if slot["pin_edge"] == "north" else halo_other
        box = [slot["x"] - halo_other, slot["y"] - below, slot["x"] + width + halo_other, slot["y"] + height + above]
        total += max(0.0, min(box[2], core[2]) - max(box[0], core[0])) * max(0.0, min(box[3], core[3]) - max(box[1], core[1]))
    return total


def outline(args, part, top, levels, sizes, context, history, fifo):
    """Both outlines from the levels' utilization and the die's aspect.

    The partition is sized for its utilization at each height, the top's
    region east of the column for its own, and the die is as tall as the
    column of four partitions and their channels. The partition's height is
    taken in whole rows, the one whose die comes nearest the aspect.
    """
    part_file, top_file = args.partition_settings, args.top_settings
    if not args.partition_utilization or not (args.aspect or args.partition_height):
        sys.exit("die split: --top-utilization needs --partition-utilization and --aspect or --partition-height")
    part_margin_x = number(part, "CORE_MARGIN_X", part_file)
    part_margin_y = number(part, "CORE_MARGIN_Y", part_file)
    part_halo_pin = number(part, "MACRO_HALO_PIN", part_file)
    part_halo_other = number(part, "MACRO_HALO_OTHER", part_file)
    share = number(part, "SRAM_BLOCK_WEST_SHARE", part_file)
    margin_x = number(top, "CORE_MARGIN_X", top_file)
    margin_y = number(top, "CORE_MARGIN_Y", top_file)
    halo_pin = number(top, "MACRO_HALO_PIN", top_file)
    halo_other = number(top, "MACRO_HALO_OTHER", top_file)
    strip = number(top, "PORT_STRIP", top_file)
    channel = number(top, "PARTITION_CHANNEL", top_file)
    part_final = levels["partition"]["final"]
    top_final = levels["top"]["final"]
    part_target = args.partition_utilization / 100
    top_target = args.top_utilization / 100
    row = floorplan.ROW_HEIGHT
    site = floorplan.SITE_WIDTH

    def plan(rows):
        height = round(rows * row, 2)

        def partition_free(width):
            core = floorplan.core_box(width, height, part_margin_x, part_margin_y)
            slots = floorplan.context_srams(core, context, sizes[context], part_halo_other, share)
            return (core[2] - core[0]) * (core[3] - core[1]) - reserved_area(slots, sizes, core, part_halo_pin,
                                                                            part_halo_other)

        # the partition's utilization falls as it widens
        low = 2 * part_margin_x + 2 * (sizes[context][0] + part_halo_other) + 2 * part_halo_other + 2 * site
        high = 4 * low
        for _ in range(60):
            middle = (low + high) / 2
            if part_final / partition_free(middle) > part_target:
                low = middle
            else:
                high = middle
        width = round(2 * part_margin_x + round((low - 2 * part_margin_x) / site) * site, 3)

        # the die is as tall as the column, in whole rows over both margins
        column_rows = math.ceil((4 * height + 3 * channel) / row - 1e-6)
        die_height = round((column_rows + 2 * math.ceil(margin_y / row - 1e-6)) * row, 2)
        core = floorplan.core_box(10 * die_height, die_height, margin_x, margin_y)
        srams = floorplan.sram_column(floorplan.sram_order(history, fifo), sizes, core, halo_pin, halo_other)
        reserved = reserved_area(srams, sizes, core, halo_pin, halo_other)
        core_height = core[3] - core[1]
        region_west = core[0] + strip + halo_other + width + halo_pin
        right = region_west - strip + (top_final / top_target + reserved) / core_height
        right = math.ceil(right / site - 1e-6) * site
        die_width = round(right + margin_x, 2)
        core = floorplan.core_box(die_width, die_height, margin_x, margin_y)
        free = (strip + core[2] - region_west) * core_height - reserved
        return {"rows": rows, "height": height, "width": width, "part_free": partition_free(width),
                "die_width": die_width, "die_height": die_height, "column": region_west, "core": core,
                "top_free": free}

    if args.partition_height:
        chosen = plan(round(args.partition_height / row))
    else:
        # the die's aspect falls as the partitions grow taller
        candidates = []
        for rows in range(100, 260):
            try:
                candidates.append(plan(rows))
            except SystemExit:
                continue
        chosen = min(candidates, key=lambda item: abs(item["die_width"] / item["die_height"] - args.aspect))

    part_util = 100 * part_final / chosen["part_free"]
    top_util = 100 * top_final / chosen["top_free"]
    print(f"{'level':<16}{'synthesized':>13}{'flops':>8}{'scan':>9}{'repairs':>10}{'final':>9}{'rows':>9}{'util':>8}")
    for name, free, util in (("partition", chosen["part_free"], part_util), ("top", chosen["top_free"], top_util)):
        level = levels[name]
        print(f"{name:<16}{level['synthesized'] / 1e6:>13.3f}{level['flops']:>8}{level['scan'] / 1e6:>9.3f}"
              f"{level['repair'] / 1e6:>10.3f}{level['final'] / 1e6:>9.3f}{free / 1e6:>9.3f}{util:>7.1f}%")
    part_area = chosen["width"] * chosen["height"]
    die_area = chosen["die_width"] * chosen["die_height"]
    print(f"die split: partitions {chosen['width']:.2f} x {chosen['height']:.2f} um ({part_area / 1e6:.3f} mm2), "
          f"top region from x = {chosen['column']:.2f} um to {chosen['core'][2]:.2f} um "
          f"({chosen['core'][2] - chosen['column']:.2f} um wide)")
    print(f"die split: die {chosen['die_width']:.2f} x {chosen['die_height']:.2f} um ({die_area / 1e6:.3f} mm2), "
          f"aspect {chosen['die_width'] / chosen['die_height']:.3f}:1")
    with open(args.out, "w") as handle:
        handle.write(f"# written by flow/die_split.py (make die-split) from both levels' synthesis reports, "
                     f"the partition sized for {args.partition_utilization:.1f}% and the top for "
                     f"{args.top_utilization:.1f}%, "
                     + (f"aspect {args.aspect:.2f}:1\n" if not args.partition_height else
                        f"partition {args.partition_height:.2f} um tall\n"))
        handle.write(f"# partition {levels['partition']['synthesized'] / 1e6:.3f} mm2 and top "
                     f"{levels['top']['synthesized'] / 1e6:.3f} mm2 synthesized, at {part_util:.1f}% and "
                     f"{top_util:.1f}% once laid out; die {die_area / 1e6:.3f} mm2 at "
                     f"{chosen['die_width'] / chosen['die_height']:.3f}:1\n")
        handle.write(f"PARTITION_WIDTH = {chosen['width']:.2f}\n")
        handle.write(f"PARTITION_HEIGHT = {chosen['height']:.2f}\n")
        handle.write(f"TOP_DIE_WIDTH = {chosen['die_width']:.2f}\n")
        handle.write(f"TOP_DIE_HEIGHT = {chosen['die_height']:.2f}\n")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--partition-settings", default="flow/ure_partition.mk")
    parser.add_argument("--top-settings", default="flow/ure_top.mk")
    parser.add_argument("--liberty", required=True, help="the cells' slow Liberty, for the scan flops' areas")
    parser.add_argument("--lef", nargs="+", required=True, help="the SRAMs' LEF files")
    parser.add_argument("--out", required=True, help="make include to write")
    parser.add_argument("--top-planned", nargs=2, type=float, metavar=("MM2", "FLOPS"),
                        help="planned synthesized area and flops of the top, in place of its report")
    parser.add_argument("--partition-utilization", type=float, metavar="PERCENT",
                        help="size the partition for this utilization and give the top the rest, "
                             "in place of equal utilization")
    parser.add_argument("--top-utilization", type=float, metavar="PERCENT",
                        help="with --partition-utilization: size the top's region for this utilization and "
                             "choose the partition's height for --aspect, or take --partition-height")
    parser.add_argument("--aspect", type=float, metavar="RATIO", help="die width over height, with --top-utilization")
    parser.add_argument("--partition-height", type=float, metavar="UM",
                        help="the partition's height, in place of --aspect")
    parser.add_argument("--top-region-width", type=float, metavar="UM",
                        help="keep the die this much wider than the partition, so that the top's "
                             "region keeps its width and the die follows the partition")
    args = parser.parse_args()

    part_file, top_file = args.partition_settings, args.top_settings
    part = read_settings(part_file)
    top = read_settings(top_file)
    sizes = floorplan.macro_sizes(args.lef)
    areas = cell_areas(args.liberty)
    history, fifo, _ = top["MACRO_MASTERS"].split()
    context = part["MACRO_MASTERS"].split()[0]
    macros = {history, fifo, context, "ure_partition"}
    for master in (history, fifo, context):
        if master not in sizes:
            sys.exit(f"die split: no LEF gives the size of {master}")

    # cell area at the end of layout: synthesis, scan twins, then the tree
    # and repairs as a share of the synthesized area, as the partition grew
    scan_extra = {flop: areas[twin] - areas[flop] for flop, twin in SCAN_TWINS.items()}
    reference_scan = REFERENCE_FLOPS * scan_extra["sg13g2_dfrbpq_1"]
    growth = (REFERENCE_FINAL - REFERENCE_SYNTHESIZED - reference_scan) / REFERENCE_SYNTHESIZED

    levels = {}
    for name, report in (("partition", args.partition_report), ("top", args.top_report)):
        area, flops = synthesized(report, macros)
        if name == "top" and args.top_planned:
            print(f"die split: top planned at {args.top_planned[0]:.3f} mm2 and {args.top_planned[1]:.0f} flops; "
                  f"its synthesis report gives {area / 1e6:.3f} mm2 and {sum(flops.values())} flops")
            area, flops = args.top_planned[0] * 1e6, {"sg13g2_dfrbpq_1": int(args.top_planned[1])}
        scan = sum(count * scan_extra[flop] for flop, count in flops.items())
        levels[name] = {"synthesized": area, "flops": sum(flops.values()), "scan": scan,
                        "repair": growth * area, "final": area + scan + growth * area}

    if args.top_utilization:
        return outline(args, part, top, levels, sizes, context, history, fifo)

    # partition: rows of its core less the context SRAMs with their halos
    part_height = number(part, "DIE_HEIGHT", part_file)
    part_margin_x = number(part, "CORE_MARGIN_X", part_file)
    part_margin_y = number(part, "CORE_MARGIN_Y", part_file)
    part_halo_pin = number(part, "MACRO_HALO_PIN", part_file)
    part_halo_other = number(part, "MACRO_HALO_OTHER", part_file)
    share = number(part, "SRAM_BLOCK_WEST_SHARE", part_file)

    def partition_free(width):
        core = floorplan.core_box(width, part_height, part_margin_x, part_margin_y)
        slots = floorplan.context_srams(core, context, sizes[context], part_halo_other, share)
        rows = (core[2] - core[0]) * (core[3] - core[1])
        return rows - reserved_area(slots, sizes, core, part_halo_pin, part_halo_other)

    # top: the west strip and the region east of the partition column, less
    # its SRAMs with their halos
    die_height = number(top, "DIE_HEIGHT", top_file)

    def top_core(die_width):
        return floorplan.core_box(die_width, die_height, number(top, "CORE_MARGIN_X", top_file),
                                  number(top, "CORE_MARGIN_Y", top_file))

    # with the top's region held, the partition alone sets the width, so the
    # search may run over any die up to twice its height
    die_width = 2 * die_height if args.top_region_width else number(top, "DIE_WIDTH", top_file)
    core = top_core(die_width)
    halo_pin = number(top, "MACRO_HALO_PIN", top_file)
    halo_other = number(top, "MACRO_HALO_OTHER", top_file)
    strip = number(top, "PORT_STRIP", top_file)
    srams = floorplan.sram_column(floorplan.sram_order(history, fifo), sizes, core, halo_pin, halo_other)
    top_reserved = reserved_area(srams, sizes, core, halo_pin, halo_other)
    core_height = core[3] - core[1]

    def top_free(width):
        region_west = core[0] + strip + halo_other + width + halo_pin
        return (strip + core[2] - region_west) * core_height - top_reserved

    # both frees are linear in the width: equal utilization where
    # partition_final * top_free = top_final * partition_free
    part_final = 4 * levels["partition"]["final"]
    top_final = levels["top"]["final"]
    # narrower than the context SRAM block plus one site, the partition does not fit
    sram_width = sizes[context][0]
    low = 2 * part_margin_x + 2 * (sram_width + part_halo_other) + 2 * part_halo_other + 2 * floorplan.SITE_WIDTH
    high = core[2] - core[0] - strip - sizes[history][0] - 100
    if args.partition_utilization:
        # the partition's utilization falls as it widens
        target = args.partition_utilization / 100
        feasible = part_final / (4 * partition_free(low)) >= target >= part_final / (4 * partition_free(high))
        for _ in range(60 if feasible else 0):
            middle = (low + high) / 2
            if part_final / (4 * partition_free(middle)) > target:
                low = middle
            else:
                high = middle
    else:
        feasible = part_final / (4 * partition_free(low)) >= top_final / top_free(low)
        for _ in range(60 if feasible else 0):
            middle = (low + high) / 2
            if part_final / (4 * partition_free(middle)) > top_final / top_free(middle):
                low = middle
            else:
                high = middle
    # the partition's core keeps whole sites, so its width moves in steps of a site
    steps = round((low - 2 * part_margin_x) / floorplan.SITE_WIDTH)
    width = round(2 * part_margin_x + steps * floorplan.SITE_WIDTH, 3)
    if args.top_region_width:
        die_width = round(width + args.top_region_width, 2)
        core = top_core(die_width)
    column = core[0] + strip + halo_other + width + halo_pin

    print(f"die split: growth from synthesis to layout, from run {REFERENCE_RUN}: "
          f"{REFERENCE_SYNTHESIZED / 1e6:.3f} mm2 synthesized, {REFERENCE_FLOPS} flops, "
          f"{REFERENCE_FINAL / 1e6:.3f} mm2 final; scan {scan_extra['sg13g2_dfrbpq_1']:.2f} um2 a flop, "
          f"tree and repairs {100 * growth:.1f}% of the synthesized area")
    print(f"{'level':<16}{'synthesized':>13}{'flops':>8}{'scan':>9}{'repairs':>10}{'final':>9}{'rows':>9}{'util':>8}")
    rows = {"partition": partition_free(width), "top": top_free(width)}
    for name, level in levels.items():
        util = 100 * level["final"] / rows[name]
        print(f"{name:<16}{level['synthesized'] / 1e6:>13.3f}{level['flops']:>8}{level['scan'] / 1e6:>9.3f}"
              f"{level['repair'] / 1e6:>10.3f}{level['final'] / 1e6:>9.3f}{rows[name] / 1e6:>9.3f}{util:>7.1f}%")
    total_rows = 4 * rows["partition"] + rows["top"]
    print(f"{'die, all levels':<16}{'':>13}{'':>8}{'':>9}{'':>10}{(part_final + top_final) / 1e6:>9.3f}"
          f"{total_rows / 1e6:>9.3f}{100 * (part_final + top_final) / total_rows:>7.1f}%")
    print(f"die split: partitions {width:.2f} x {part_height:.2f} um, top region from x = {column:.2f} um "
          f"to {core[2]:.2f} um ({core[2] - column:.2f} um wide), die {die_width:.0f} x {die_height:.0f} um")

    if not feasible and args.partition_utilization:
        print(f"die split: FAIL no partition width gives {args.partition_utilization:.1f}%; nothing written")
        return 1
    if not feasible:
        print(f"die split: FAIL the top is fuller than the partitions even at their narrowest, {width:.2f} um; nothing written")
        return 1
    if 100 * top_final / rows["top"] > 100:
        print(f"die split: the top needs {100 * top_final / rows['top']:.1f}% of its rows and does not fit")
    with open(args.out, "w") as handle:
        source = "planned top figures" if args.top_planned else "both levels' synthesis reports"
        rule = (f"the partition sized for {args.partition_utilization:.1f}%" if args.partition_utilization
                else "equal utilization")
        handle.write(f"# written by flow/die_split.py (make die-split) from {source}, {rule}\n")
        handle.write(f"# partition {levels['partition']['synthesized'] / 1e6:.3f} mm2 and top "
                     f"{levels['top']['synthesized'] / 1e6:.3f} mm2 synthesized, at "
                     f"{100 * part_final / (4 * rows['partition']):.1f}% and "
                     f"{100 * top_final / rows['top']:.1f}% once laid out\n")
        handle.write(f"PARTITION_WIDTH = {width:.2f}\n")
        if args.top_region_width:
            handle.write(f"TOP_DIE_WIDTH = {die_width:.2f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
