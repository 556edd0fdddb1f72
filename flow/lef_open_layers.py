#!/usr/bin/env python3
"""Take layers that carry only supply straps out of a LEF abstract's
obstructions, so that the level above can route over the block between the
straps, which stay in the abstract as the supply pins.

Exits 1 when a layer has no obstruction to remove or no supply pin on it.
"""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    args = parser.parse_args()

    try:
        with open(args.lef) as handle:
            lines = handle.readlines()
    except OSError as error:
        print(f"lef open layers: cannot read {args.lef}: {error.strerror}")
        return 1

    # supply pins and the layers of their shapes
    supply_layers = set()
    pin_use = None
    for line in lines:
        words = line.split()
        if words[:1] in (["PIN"], ["OBS"]):
            pin_use = None
        elif words[:1] == ["USE"]:
            pin_use = words[1]
        elif words[:1] == ["LAYER"] and pin_use in ("POWER", "GROUND"):
            supply_layers.add(words[1])

    # the obstruction block, without the open layers
    kept = []
    removed = {layer: 0 for layer in args.layers}
    in_obs = False
    skipping = False
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
        elif in_obs and stripped == "END":
            in_obs = False
            skipping = False
        elif in_obs and stripped.startswith("LAYER"):
            layer = re.match(r"LAYER\s+(\S+)", stripped).group(1)
            skipping = layer in removed
        if skipping:
            if stripped.startswith("RECT") or stripped.startswith("POLYGON"):
                removed[layer] += 1
            continue
        kept.append(line)

    faults = [f"{layer} has no obstruction" for layer, count in removed.items() if not count]
    faults += [f"{layer} carries no supply pin" for layer in args.layers if layer not in supply_layers]
    if faults:
        print(f"lef open layers: {args.lef}: {'; '.join(faults)}")
        return 1

    temporary = args.lef + ".open"
    with open(temporary, "w") as handle:
        handle.writelines(kept)
    os.replace(temporary, args.lef)
    print(f"lef open layers: {' '.join(args.layers)} open in {args.lef}, supply pins kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
