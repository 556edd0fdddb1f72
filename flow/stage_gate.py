#!/usr/bin/env python3
"""Judge one level's run through a list of stages against tb/pending.

A level that stops in a stage fails unless the pending list has the row
LEVEL_STAGE (ure_top_place for a placement that does not legalize), with
the figure from that stage's log, and a row for a stage that passed fails
too. A run that ends in placement is held to non-negative setup slack there
(LEVEL_place_setup). The last stage reached can be written to --state for
the checks that follow. Exit 0 when nothing unlisted fails, 1 when
something does, 2 when the figures can't be read.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys

import pending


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
    parser.add_argument("--stages", nargs="+", required=True, help="the stages of the run, in order")
    parser.add_argument("--status", type=int, required=True, help="exit code of the run")
    parser.add_argument("--build", help="the level's stage folders; default build/LEVEL")
    parser.add_argument("--figure-command", required=True, help="prints why a stage stopped, given its log")
    parser.add_argument("--pending", default=pending.DEFAULT)
    parser.add_argument("--state", help="file that receives the last stage reached")
    args = parser.parse_args()
    build = args.build or f"build/{args.level}"
    level = args.level

    # the run stops at the first stage without a stamp, as each stage drops
    # its stamp before it starts and writes it when it has succeeded
    reached = "none"
    stopped = None
    for stage in args.stages:
        if not os.path.exists(os.path.join(build, stage, f"{stage}.stamp")):
            stopped = stage
            break
        reached = stage
    last = args.stages[-1]
    prefix = f"{level} {args.stages[0]} to {last}: "

    try:
        gate = pending.Gate(args.pending, prefix=prefix)
        if stopped is None and args.status != 0:
            print(f"{prefix}FAIL the run exited {args.status} with every stage stamped, "
                  f"so it stopped in a step that no pending row can name")
            return 1
        for stage in args.stages:
            if stage == stopped:
                figure = stage_figure(args.figure_command, os.path.join(build, stage, f"{stage}.log"))
                print(f"{prefix}stage reached {reached}, stopped in {stage}")
                gate.add(f"{level}_{stage}", False, figure)
            elif stopped is None or args.stages.index(stage) < args.stages.index(stopped):
                gate.add(f"{level}_{stage}", True, "done")
            else:
                gate.add(f"{level}_{stage}", None, "not run", cover=f"{level}_{stopped}")
        if last == "place" and stopped is None:
            slack = setup_slack(os.path.join(build, "place", "metrics.tcl"))
            gate.add(f"{level}_place_setup", slack >= 0, f"setup slack {slack:.3f} ns at placement, ideal clocks")
        elif last == "place":
            gate.add(f"{level}_place_setup", None, "no placement", cover=f"{level}_{stopped}")
        failures = gate.judge()
    except pending.Unreadable as error:
        print(f"{prefix}FAIL {error}")
        failures = None

    if args.state:
        os.makedirs(os.path.dirname(args.state) or ".", exist_ok=True)
        with open(args.state, "w") as handle:
            handle.write(reached + "\n")
    if failures is None:
        return 2
    print(f"{prefix}{'FAIL' if failures else 'PASS'}, stage reached {reached}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
