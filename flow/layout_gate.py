#!/usr/bin/env python3
"""Judge a routed level by its stage figures: router markers, unrouted nets
and wiring faults, and setup and hold slack at each corner. A fault passes
only where tb/pending lists its sign-off item, and a row of this level's
routing or slack under which nothing fails fails too. Exit 0 when nothing
unlisted fails, 1 when something does, 2 when a figure or the list can't be
read.
"""

import argparse
import re
import sys

import pending

CORNERS = ("slow", "fast")


def read_metrics(path):
    figures = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"layout gate: can't read {path}: {error.strerror}")
        sys.exit(2)
    for number, line in enumerate(lines, 1):
        match = re.fullmatch(r"set (\w+) (-?[0-9.]+)", line.strip())
        if not match:
            print(f"layout gate: {path}:{number}: unreadable line: {line}")
            sys.exit(2)
        figures[match.group(1)] = float(match.group(2))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--metrics", required=True, help="metrics.tcl of the last routed stage")
    parser.add_argument("--pending", default=pending.DEFAULT)
    args = parser.parse_args()

    figures = read_metrics(args.metrics)
    needed = ["drc_count", "unrouted_nets", "wiring_faults"]
    needed += [f"{kind}_wns_{corner}" for kind in ("setup", "hold") for corner in CORNERS]
    missing = [name for name in needed if name not in figures]
    if missing:
        print(f"layout gate: {args.metrics} lacks {' '.join(missing)}")
        return 2

    try:
        gate = pending.Gate(args.pending, prefix="layout gate: ")
    except pending.Unreadable as error:
        print(f"layout gate: {error}")
        return 2
    level = args.level
    gate.add(f"{level}:routing:rules", figures["drc_count"] == 0, f"{figures['drc_count']:.0f} router markers")
    gate.add(f"{level}:routing:opens", figures["unrouted_nets"] == 0 and figures["wiring_faults"] == 0,
             f"{figures['unrouted_nets']:.0f} unrouted nets, {figures['wiring_faults']:.0f} wiring faults")
    for kind in ("setup", "hold"):
        for corner in CORNERS:
            slack = figures[f"{kind}_wns_{corner}"]
            gate.add(f"{level}:slack:{kind}/func/{corner}", slack >= 0, f"{kind} slack {slack:.3f} ns")
    failed = gate.judge()
    print(f"layout gate: {args.level} {'FAIL' if failed else 'PASS'}, "
          f"markers {figures['drc_count']:.0f}, unrouted {figures['unrouted_nets']:.0f}, "
          f"setup {min(figures['setup_wns_' + c] for c in CORNERS):.3f} ns, "
          f"hold {min(figures['hold_wns_' + c] for c in CORNERS):.3f} ns")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
