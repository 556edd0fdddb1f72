#!/usr/bin/env python3
"""Judge a routed level by its stage figures: router markers, unrouted nets
and wiring faults, and setup and hold slack at each corner. A fault passes
only where signoff/pending lists its sign-off item. Exit 0 when nothing
unlisted fails, 1 when something does, 2 when a figure can't be read.
"""

import argparse
import fnmatch
import os
import re
import sys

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


def read_pending(path):
    rows = []
    if not os.path.exists(path):
        return rows
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                rows.append(line.split()[0])
    return rows


def listed(item, rows):
    level, rest = item.split(":", 1)
    check, _, name = rest.partition(":")
    for row in rows:
        parts = row.split(":")
        if len(parts) == 2 and fnmatch.fnmatchcase(level, parts[0]) and parts[1] == check:
            return True
        if len(parts) == 3 and fnmatch.fnmatchcase(level, parts[0]) and parts[1] == check \
                and fnmatch.fnmatchcase(name, parts[2]):
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--metrics", required=True, help="metrics.tcl of the last routed stage")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    figures = read_metrics(args.metrics)
    needed = ["drc_count", "unrouted_nets", "wiring_faults"]
    needed += [f"{kind}_wns_{corner}" for kind in ("setup", "hold") for corner in CORNERS]
    missing = [name for name in needed if name not in figures]
    if missing:
        print(f"layout gate: {args.metrics} lacks {' '.join(missing)}")
        return 2

    faults = []
    if figures["drc_count"] > 0:
        faults.append((f"{args.level}:routing:rules", f"{figures['drc_count']:.0f} router markers"))
    if figures["unrouted_nets"] > 0 or figures["wiring_faults"] > 0:
        faults.append((f"{args.level}:routing:opens",
                       f"{figures['unrouted_nets']:.0f} unrouted nets, {figures['wiring_faults']:.0f} wiring faults"))
    for kind in ("setup", "hold"):
        for corner in CORNERS:
            slack = figures[f"{kind}_wns_{corner}"]
            if slack < 0:
                faults.append((f"{args.level}:slack:{kind}/func/{corner}", f"{kind} slack {slack:.3f} ns"))

    rows = read_pending(args.pending)
    failed = 0
    for item, text in faults:
        if listed(item, rows):
            print(f"layout gate: pending {item}: {text}")
        else:
            print(f"layout gate: FAIL {item}: {text}")
            failed += 1
    print(f"layout gate: {args.level} {'FAIL' if failed else 'PASS'}, "
          f"markers {figures['drc_count']:.0f}, unrouted {figures['unrouted_nets']:.0f}, "
          f"setup {min(figures['setup_wns_' + c] for c in CORNERS):.3f} ns, "
          f"hold {min(figures['hold_wns_' + c] for c in CORNERS):.3f} ns")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
