#!/usr/bin/env python3
"""An ECO layout against its release, from both final DEFs.

Cells added, removed, resized and moved, nets rerouted, and the items that
an ECO must leave as they are: the outline and rows, ports with their shapes
and order, the placement of SRAMs and partitions, the clock tree's cells and
the power grid. Fill is left out. Exit 1 if a frozen item changed.
"""

import argparse
import hashlib
import re
import sys


def statements(handle):
    """DEF statements of the sections that matter, as (section, text)"""
    section = None
    parts = []
    for line in handle:
        stripped = line.strip()
        if section is None:
            match = re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;", stripped)
            if match:
                section = match.group(1)
            elif stripped.startswith(("DIEAREA", "ROW ")):
                yield "HEAD", stripped
            continue
        if stripped.startswith("END "):
            section = None
            continue
        parts.append(stripped)
        if stripped.endswith(";"):
            yield section, " ".join(parts)
            parts = []


def read_def(path):
    layout = {"head": [], "cells": {}, "pins": [], "nets": {}, "clock": set(), "grid": hashlib.sha256()}
    with open(path) as handle:
        for section, text in statements(handle):
            if section == "HEAD":
                layout["head"].append(text)
            elif section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", text)
                name, master, rest = match.groups()
                if master.startswith("sg13g2_fill_"):
                    continue
                place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
                layout["cells"][name] = (master, place.groups() if place else None)
            elif section == "PINS":
                layout["pins"].append(text)
            elif section == "NETS":
                match = re.match(r"-\s+(\S+)\s+(.*?)(\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD).*)?$", text)
                name, connections, routing = match.group(1), match.group(2), match.group(3) or ""
                if "+ USE CLOCK" in text:
                    for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                        if instance != "PIN":
                            layout["clock"].add(instance)
                route = re.sub(r"\+\s+USE\s+\S+|\+\s+NONDEFAULTRULE\s+\S+", "", routing)
                layout["nets"][name] = (hashlib.sha256(connections.encode()).hexdigest(),
                                        hashlib.sha256(route.encode()).hexdigest())
            elif section == "SPECIALNETS":
                # the grid's shapes, not the pins that fill and new cells join
                shapes = text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else ""
                layout["grid"].update(shapes.encode())
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    release = read_def(args.release)
    eco = read_def(args.eco)
    lines = []
    failures = []

    before, after = release["cells"], eco["cells"]
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    common = set(before) & set(after)
    resized = sorted(name for name in common if before[name][0] != after[name][0])
    moved = sorted(name for name in common if before[name][1] != after[name][1])
    lines.append(f"cells: {len(before)} released, {len(after)} after the ECO, fill aside")
    lines.append(f"cells added: {len(added)}")
    lines.append(f"cells removed: {len(removed)}")
    lines.append(f"cells resized: {len(resized)}")
    lines.append(f"cells moved: {len(moved)}")

    nets_before, nets_after = release["nets"], eco["nets"]
    shared = set(nets_before) & set(nets_after)
    rerouted = sorted(name for name in shared if nets_before[name][1] != nets_after[name][1])
    reconnected = sorted(name for name in shared if nets_before[name][0] != nets_after[name][0])
    lines.append(f"nets added: {len(set(nets_after) - set(nets_before))}, "
                 f"removed: {len(set(nets_before) - set(nets_after))}")
    lines.append(f"nets rerouted: {len(rerouted)}, of them with other pins: {len(reconnected)}")

    def frozen(item, same, detail=""):
        lines.append(f"{'same' if same else 'CHANGED'} {item}{': ' + detail if detail and not same else ''}")
        if not same:
            failures.append(item)

    frozen("outline and rows", release["head"] == eco["head"])
    frozen("ports, pin shapes and order", release["pins"] == eco["pins"])
    macros = {name for name, (master, _) in before.items() if master.startswith(("RM_IHPSG13", "ure_partition"))}
    changed_macros = sorted(name for name in macros if before.get(name) != after.get(name))
    frozen("SRAMs and partitions", not changed_macros, ", ".join(changed_macros[:5]))
    tree = {name for name in release["clock"] if name in before
            and not re.search(r"sdfrbp|dfrbp|RM_IHPSG13|ure_partition", before[name][0])}
    changed_tree = sorted(name for name in tree if before.get(name) != after.get(name))
    frozen(f"clock tree cells ({len(tree)})", not changed_tree, ", ".join(changed_tree[:5]))
    frozen("power grid", release["grid"].digest() == eco["grid"].digest())

    for label, names in (("added", added), ("removed", removed)):
        masters = {}
        for name in names:
            master = (after if label == "added" else before)[name][0]
            masters[master] = masters.get(master, 0) + 1
        if masters:
            lines.append(f"  {label} by cell: " + ", ".join(f"{m} {c}" for m, c in sorted(masters.items())))
    for name in moved[:20]:
        lines.append(f"  moved {name} {before[name][1]} -> {after[name][1]}")
    for name in resized[:20]:
        lines.append(f"  resized {name} {before[name][0]} -> {after[name][0]}")

    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
