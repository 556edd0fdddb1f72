#!/usr/bin/env python3
"""Endpoints whose fan-in cone differs between two syntheses of a level.

Registers keep their names through synthesis, so endpoints are matched by
name. A cone whose structure is the same back to its registers, ports and
macro pins is unchanged. Of the rest, a cone whose random simulation differs
has changed, and one that simulates alike is proved in a miter that Yosys
builds and ABC sweeps, or counted as changed where the sweep leaves it open.
"""

import argparse
import json
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import Evaluator, Netlist, endpoints, prove, read_liberty, register_key  # noqa: E402


def registers(netlist):
    return {register_key(name): name for name in netlist.instances if netlist.kind(name) == "sequential"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the released synthesis")
    parser.add_argument("--new", required=True, help="netlist of the patched synthesis")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="JSON of the changed endpoints")
    parser.add_argument("--report", help="text summary, also printed")
    parser.add_argument("--prove", nargs="*", default=["yosys"],
                        help="command that runs Yosys; given empty, cones that simulate alike count as changed")
    args = parser.parse_args()

    start = time.time()
    cells = read_liberty(args.libs)
    old = Netlist(args.old, cells).link()
    new = Netlist(args.new, cells).link()
    old_endpoints = endpoints(old)
    new_endpoints = endpoints(new)
    old_registers = registers(old)
    new_registers = registers(new)
    old_eval = Evaluator(old)
    new_eval = Evaluator(new)

    same_structure = 0
    differ = []
    undecided = []
    for key in sorted(set(old_endpoints) & set(new_endpoints)):
        old_structure, old_value = old_eval.net(old_endpoints[key])
        new_structure, new_value = new_eval.net(new_endpoints[key])
        if old_structure == new_structure:
            same_structure += 1
        elif old_value != new_value:
            differ.append(key)
        else:
            undecided.append((key, old_endpoints[key], new_endpoints[key]))

    unproven = set()
    proved = 0
    if undecided and args.prove:
        unproven, proved = prove(old, new, old_eval, new_eval, undecided,
                                 os.path.join(os.path.dirname(args.out), "prove"), args.prove)
    elif undecided:
        unproven = {key for key, _, _ in undecided}

    changed = sorted(differ + sorted(unproven))
    added = sorted(set(new_endpoints) - set(old_endpoints))
    removed = sorted(set(old_endpoints) - set(new_endpoints))
    result = {
        "endpoints": len(new_endpoints),
        "same_structure": same_structure,
        "simulated_different": len(differ),
        "proved_equal": proved,
        "unproven": sorted(unproven),
        "changed": changed,
        "added": added,
        "removed": removed,
        "registers_added": sorted(new_registers[key] for key in set(new_registers) - set(old_registers)),
        "registers_removed": sorted(old_registers[key] for key in set(old_registers) - set(new_registers)),
    }
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)

    lines = [
        f"endpoints: {len(old_endpoints)} released, {len(new_endpoints)} patched",
        f"same structure: {same_structure}",
        f"different by simulation: {len(differ)}",
        f"alike by simulation, proved equal: {proved}, not proved: {len(unproven)}",
        f"changed cones: {len(changed)}",
        f"new endpoints: {len(added)}, endpoints gone: {len(removed)}",
        f"registers added: {len(result['registers_added'])}, removed: {len(result['registers_removed'])}",
    ]
    for key in changed[:40]:
        lines.append(f"  changed {key}")
    for name in result["registers_added"][:20]:
        lines.append(f"  new register {name}")
    for name in result["registers_removed"][:20]:
        lines.append(f"  register gone {name}")
    lines.append(f"{time.time() - start:.0f} s")
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
