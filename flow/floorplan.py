#!/usr/bin/env python3
"""Plan the outline, macro slots and pin groups of one level and write them as Tcl."""

import argparse
import json
import math
import os
import re
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
GRID = 0.005


def setting(name, kind=float):
    if name not in os.environ:
        sys.exit(f"floorplan: setting {name} is missing")
    return kind(os.environ[name])


def snap(value, step, origin=0.0):
    return round(origin + math.floor((value - origin) / step + 1e-6) * step, 3)


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def netlist_ports(netlist, top):
    with open(netlist) as handle:
        text = handle.read()
    module = re.search(rf"module\s+{top}\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not module:
        sys.exit(f"floorplan: module {top} not found in {netlist}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
        r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", module.group(2), re.M
    ):
        for name in names.split(","):
            name = name.strip()
            width = int(msb) - int(lsb) + 1 if msb else 1
            ports[name] = (direction, width)
    return ports


def scalar_or_bits(ports, name):
    if name not in ports:
        sys.exit(f"floorplan: port {name} is not in the netlist")
    width = ports[name][1]
    return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]


def framer_group(port):
    names = [f"framer_data[{8 * port + bit}]" for bit in range(8)]
    for signal in ("framer_valid", "framer_burst_start", "framer_burst_end", "framer_los", "framer_lof"):
        names.append(f"{signal}[{port}]")
    return names


def core_box(width, height, margin_x=None, margin_y=None):
    # rows and sites count from the die's origin
    margin_x = setting("CORE_MARGIN_X") if margin_x is None else margin_x
    margin_y = setting("CORE_MARGIN_Y") if margin_y is None else margin_y
    left = round(math.ceil(margin_x / SITE_WIDTH - 1e-6) * SITE_WIDTH, 3)
    bottom = round(math.ceil(margin_y / ROW_HEIGHT - 1e-6) * ROW_HEIGHT, 3)
    right = snap(width - margin_x, SITE_WIDTH)
    top = snap(height - margin_y, ROW_HEIGHT)
    return (left, bottom, right, top)


def context_srams(core, master, size, halo_other, west_share):
    """The partition's four context SRAMs as a 2 x 2 block.

    The datapath runs west to east along the middle of the partition, and
    the SRAMs' pin edges face that middle band: the north pair unflipped
    (pins on the south edge) and the south pair mirrored. West_share is the
    part of the row width left beside the block that goes west of it.
    """
    sram_width, sram_height = size
    block_width = 2 * (sram_width + halo_other) + 2 * halo_other + SITE_WIDTH
    beside = core[2] - core[0] - block_width
    if beside < 0:
        sys.exit(f"floorplan: the context SRAMs need {block_width:.1f} um, the core is {core[2] - core[0]:.1f} um wide")
    west_x = snap(core[0] + halo_other + west_share * beside, SITE_WIDTH, core[0])
    east_x = snap(west_x + sram_width + 2 * halo_other + SITE_WIDTH, SITE_WIDTH, core[0])
    north_y = snap(core[3] - sram_height, ROW_HEIGHT, core[1])
    south_y = core[1]
    return [
        {"master": master, "role": "context port 0", "x": west_x, "y": north_y, "orient": "R0", "pin_edge": "south"},
        {"master": master, "role": "context port 1", "x": east_x, "y": north_y, "orient": "R0", "pin_edge": "south"},
        {"master": master, "role": "context port 2", "x": west_x, "y": south_y, "orient": "MX", "pin_edge": "north"},
        {"master": master, "role": "context port 3", "x": east_x, "y": south_y, "orient": "MX", "pin_edge": "north"},
    ]


def partition_plan(ports, sizes):
    width = setting("DIE_WIDTH")
    height = setting("DIE_HEIGHT")
    core = core_box(width, height)
    halo_pin = setting("MACRO_HALO_PIN")
    halo_other = setting("MACRO_HALO_OTHER")
    master = os.environ["MACRO_MASTERS"].split()[0]
    slots = context_srams(core, master, sizes[master], halo_other, setting("SRAM_BLOCK_WEST_SHARE"))

    # framer ports on the west edge, port 0 at the north; everything else on
    # the east edge, with the clock in the middle of it
    span = core[3] - core[1]
    west = []
    for port in range(4):
        top = core[3] - port * span / 4
        west.append({"side": "left", "begin": round(top - span / 4 + 2, 2), "end": round(top - 2, 2),
                     "pins": framer_group(port)})
    placed = {pin for group in west for pin in group["pins"]}
    clock = os.environ["PIN_CLOCK"]
    east_pins = []
    for name in ports:
        if name == clock:
            continue
        east_pins.extend(pin for pin in scalar_or_bits(ports, name) if pin not in placed)
    middle = (core[1] + core[3]) / 2
    half = len(east_pins) // 2
    east = [
        {"side": "right", "begin": round(middle + 5, 2), "end": round(core[3] - 2, 2), "pins": east_pins[:half]},
        {"side": "right", "begin": round(core[1] + 2, 2), "end": round(middle - 5, 2), "pins": east_pins[half:]},
    ]
    clock_pin = {"name": clock, "side": "right", "x": width, "y": snap(middle, 0.42)}
    return {"die": [0.0, 0.0, width, height], "core": list(core), "slots": slots,
            "halo": {"pin": halo_pin, "other": halo_other}, "pin_groups": west + east, "clock_pin": clock_pin,
            "row_keepouts": []}


def partition_column(core, part_width, part_height, channel, strip, halo_other):
    """Slots of the four partitions, partition 0 at the north, west of them a strip of rows."""
    x = round(core[0] + strip + halo_other, 3)
    slots = []
    for index in range(4):
        y = round(core[3] - (index + 1) * part_height - index * channel, 3)
        y = math.floor(y / GRID) * GRID
        slots.append({"master": "ure_partition", "role": f"partition {index}", "x": x, "y": round(y, 3),
                      "orient": "R0", "pin_edge": "east"})
    if slots[-1]["y"] < core[1] - 1e-6:
        sys.exit("floorplan: the partition column is taller than the core")
    return slots


def sram_column(order, sizes, core, halo_pin, halo_other):
    """Slots of the top's SRAMs in one column against the core's east edge.

    Each pair faces its pins across a logic channel (the north one unflipped,
    the south one mirrored) and pairs meet back to back at their plain edges.
    """
    heights = sum(sizes[master][1] for master, _ in order)
    pairs = len(order) // 2
    gap = 2 * halo_other
    # each SRAM snaps down to a row, which may cost a row height apiece
    logic_channel = (core[3] - core[1] - heights - (pairs - 1) * gap - len(order) * ROW_HEIGHT) / pairs
    if logic_channel < 2 * halo_pin + 20:
        sys.exit(f"floorplan: SRAM channels of {logic_channel:.1f} um are too narrow")

    def stack(channels):
        slots = []
        y_top = core[3]
        for index in range(0, len(order), 2):
            channel = channels[index // 2]
            (upper_master, upper_role), (lower_master, lower_role) = order[index], order[index + 1]
            upper_width, upper_height = sizes[upper_master]
            lower_width, lower_height = sizes[lower_master]
            upper_y = snap(y_top - upper_height, ROW_HEIGHT, core[1])
            lower_y = snap(upper_y - channel - lower_height, ROW_HEIGHT, core[1])
            slots.append({"master": upper_master, "role": upper_role, "y": upper_y, "orient": "R0",
                          "pin_edge": "south", "x": snap(core[2] - halo_other - upper_width, SITE_WIDTH, core[0])})
            slots.append({"master": lower_master, "role": lower_role, "y": lower_y, "orient": "MX",
                          "pin_edge": "north", "x": snap(core[2] - halo_other - lower_width, SITE_WIDTH, core[0])})
            y_top = lower_y - gap
        return slots

    # The snapping leaves rows under the last SRAM, where cells would be cut
    # off from the logic: the channels take them a row at a time, those of
    # the output FIFO (the middle pairs) first.
    channels = [logic_channel] * pairs
    slots = stack(channels)
    middle_first = sorted(range(pairs), key=lambda pair: abs(pair - (pairs - 1) / 2))
    for pair in middle_first * 4:
        if slots[-1]["y"] - core[1] < ROW_HEIGHT - 1e-6:
            break
        channels[pair] += ROW_HEIGHT
        slots = stack(channels)
    for slot in slots:
        if slot["y"] < core[1] - 1e-6:
            sys.exit(f"floorplan: {slot['role']} falls below the core")
    return slots


def sram_order(history, fifo):
    # north to south: history pairs 0 to 3, the output FIFO, history pairs 4 to 7
    order = [(history, f"history pair {pair}") for pair in range(4)]
    order += [(fifo, f"output FIFO {index}") for index in range(4)]
    order += [(history, f"history pair {pair}") for pair in range(4, 8)]
    return order


def top_plan(ports, sizes):
    width = setting("DIE_WIDTH")
    height = setting("DIE_HEIGHT")
    core = core_box(width, height)
    halo_pin = setting("MACRO_HALO_PIN")
    halo_other = setting("MACRO_HALO_OTHER")
    channel = setting("PARTITION_CHANNEL")
    strip = setting("PORT_STRIP")
    history, fifo, partition = os.environ["MACRO_MASTERS"].split()
    part_width, part_height = sizes[partition]

    # Partitions in a column on the west edge. The strip of rows west of
    # them holds the framer ports' buffers, so that a port net never leaves
    # the edge; the partitions' east edges carry their other pins.
    slots = partition_column(core, part_width, part_height, channel, strip, halo_other)
    spans = [(slot["y"], slot["y"] + part_height) for slot in slots]
    region_west = round(slots[0]["x"] + part_width + halo_pin, 3)

    # SRAMs in a column against the east edge, so that the partitions' east
    # pins face the top's logic with no SRAM between them
    srams = sram_column(sram_order(history, fifo), sizes, core, halo_pin, halo_other)
    slots += srams
    column_west = min(slot["x"] for slot in srams) - halo_other

    # framers on the west edge level with their partition's own framer pins
    groups = []
    for port in range(16):
        low, high = spans[port // 4]
        quarter = (high - low) / 4
        top = high - (port % 4) * quarter
        groups.append({"side": "left", "begin": round(top - quarter + 2, 2), "end": round(top - 2, 2),
                       "pins": framer_group(port)})

    # packet buffer manager on the east edge in the two output FIFO channels,
    # half of the pins in each
    east = []
    for name in ports:
        if name.startswith("pbm_"):
            east.extend(scalar_or_bits(ports, name))
    fifo_slots = [slot for slot in srams if slot["master"] == fifo]
    half = (len(east) + 1) // 2
    for pair, pins in ((0, east[:half]), (1, east[half:])):
        upper, lower = fifo_slots[2 * pair], fifo_slots[2 * pair + 1]
        low = lower["y"] + sizes[fifo][1] + halo_pin
        high = upper["y"] - halo_pin
        groups.append({"side": "right", "begin": round(low + 2, 2), "end": round(high - 2, 2), "pins": pins})

    # registers, clocks and resets on the north edge over the top's logic,
    # scan on the south edge
    north = []
    for name in ports:
        if name.startswith("ahb_") or name in ("irq", "clk_fabric", "rst_fabric_n", "rst_line_n"):
            north.extend(scalar_or_bits(ports, name))
    groups.append({"side": "top", "begin": round(region_west + 100, 2), "end": round(column_west - 20, 2),
                   "pins": north})
    south = []
    for name in ports:
        if name.startswith("scan_") or name == "test_mode":
            south.extend(scalar_or_bits(ports, name))
    groups.append({"side": "bottom", "begin": round(region_west + 20, 2), "end": round(column_west - 20, 2),
                   "pins": south})

    # clock at the middle of the north edge of the region, or on the east
    # edge in the gap between the two output FIFO pairs, which is mid-height
    clock = os.environ["PIN_CLOCK"]
    if os.environ["PIN_CLOCK_SIDE"] == "east":
        upper, lower = fifo_slots[1], fifo_slots[2]
        gap_y = (upper["y"] + lower["y"] + sizes[fifo][1]) / 2
        clock_pin = {"name": clock, "side": "right", "x": width, "y": snap(gap_y, 0.42)}
    else:
        clock_pin = {"name": clock, "side": "top", "x": snap((region_west + column_west) / 2, 0.48), "y": height}
    listed = {pin for group in groups for pin in group["pins"]} | {clock}
    missing = [pin for name in ports for pin in scalar_or_bits(ports, name) if pin not in listed]
    if missing:
        sys.exit(f"floorplan: no side for ports {' '.join(missing[:8])}")
    # no rows over the partition column, its channels included
    keepouts = [[round(core[0] + strip, 3), core[1], region_west, core[3]]]
    return {"die": [0.0, 0.0, width, height], "core": list(core), "slots": slots,
            "halo": {"pin": halo_pin, "other": halo_other}, "pin_groups": groups, "clock_pin": clock_pin,
            "row_keepouts": keepouts}


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def write_tcl(plan, path):
    lines = [f"set die_area {tcl_list(str(v) for v in plan['die'])}",
             f"set core_area {tcl_list(str(v) for v in plan['core'])}",
             f"set halo_pin {plan['halo']['pin']}",
             f"set halo_other {plan['halo']['other']}",
             "set macro_slots {}"]
    for slot in plan["slots"]:
        lines.append(f"lappend macro_slots [list {slot['master']} {slot['x']} {slot['y']} {slot['orient']} {{{slot['pin_edge']}}}]")
    lines.append("set pin_groups {}")
    for group in plan["pin_groups"]:
        pins = " ".join("{" + pin + "}" for pin in group["pins"])
        lines.append(f"lappend pin_groups [list {group['side']} {group['begin']} {group['end']} [list {pins}]]")
    lines.append("set row_keepouts {}")
    for box in plan["row_keepouts"]:
        lines.append(f"lappend row_keepouts {tcl_list(str(v) for v in box)}")
    clock = plan["clock_pin"]
    lines.append(f"set clock_pin [list {clock['name']} {clock['side']} {clock['x']} {clock['y']}]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["ure_partition", "ure_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder for plan.tcl and plan.json")
    args = parser.parse_args()

    ports = netlist_ports(args.netlist, args.level)
    sizes = macro_sizes(args.lef)
    for master in os.environ["MACRO_MASTERS"].split():
        if master not in sizes:
            sys.exit(f"floorplan: no LEF gives the size of {master}")
    plan = partition_plan(ports, sizes) if args.level == "ure_partition" else top_plan(ports, sizes)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "plan.json"), "w") as handle:
        json.dump(plan, handle, indent=1)
    write_tcl(plan, os.path.join(args.out, "plan.tcl"))


if __name__ == "__main__":
    main()
