#!/usr/bin/env python3
"""Judge one level's run through placement against tb/pending.

A level that stops before placement is finished fails unless the pending
list has the row LEVEL_STAGE (ure_top_place for a placement that does not
legalize), and a listed row for a level that places fails too. A placed
level is held to non-negative setup slack at placement (LEVEL_place_setup).
The stage reached is written to --state for the early and floorplan checks.
Exit 0 when nothing unlisted fails, 1 when something does, 2 when the
figures can't be read.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys

import pending

STAGES = ("synth", "floorplan", "place")


def stage_figure(command, log):
    result = subprocess.run(shlex.split(command) + [log], capture_output=True, text=True)
    figure = result.stdout.strip()
    if result.returncode != 0 or not figure:
        raise pending.Unreadable(figure or f"no figure from {log}")
    return figure


def setup_slack(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise pending.Unreadable(f"cannot read {path}: {error.strerror}")
    match = re.search(r"^set setup_wns (-?[0-9.]+)$", text, re.M)
    if not match:
        raise pending.Unreadable(f"{path} has no setup_wns")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit code of the run through placement")
    parser.add_argument("--build", help="the level's stage folders; default build/LEVEL")
    parser.add_argument("--figure-command", required=True, help="prints why a stage stopped, given its log")
    parser.add_argument("--pending", default=pending.DEFAULT)
    parser.add_argument("--state", required=True, help="file that receives the last stage reached")
    args = parser.parse_args()
    build = args.build or f"build/{args.level}"
    level = args.level

    # the run stops at the first stage without a stamp, as each stage drops
    # its stamp before it starts and writes it when it has succeeded
    reached = "none"
    stopped = None
    for stage in STAGES:
        if not os.path.exists(os.path.join(build, stage, f"{stage}.stamp")):
            stopped = stage
            break
        reached = stage

    try:
        gate = pending.Gate(args.pending, prefix=f"{level} placement: ")
        if args.status == 0 and stopped is None:
            slack = setup_slack(os.path.join(build, "place", "metrics.tcl"))
            gate.add(f"{level}_place", True, "placed")
            gate.add(f"{level}_place_setup", slack >= 0, f"setup slack {slack:.3f} ns at placement, ideal clocks")
        elif stopped is None:
            print(f"{level} placement: FAIL the run exited {args.status} with every stage through placement "
                  f"stamped, so it stopped in a step that no pending row can name")
            return 1
        else:
            figure = stage_figure(args.figure_command, os.path.join(build, stopped, f"{stopped}.log"))
            print(f"{level} placement: stage reached {reached}, stopped in {stopped}")
            gate.add(f"{level}_{stopped}", False, figure)
            gate.add(f"{level}_place_setup", None, "no placement", cover=f"{level}_{stopped}")
        failures = gate.judge()
    except pending.Unreadable as error:
        print(f"{level} placement: FAIL {error}")
        failures = None

    os.makedirs(os.path.dirname(args.state) or ".", exist_ok=True)
    with open(args.state, "w") as handle:
        handle.write(reached + "\n")
    if failures is None:
        return 2
    print(f"{level} placement: {'FAIL' if failures else 'PASS'}, stage reached {reached}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
