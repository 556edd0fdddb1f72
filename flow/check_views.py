#!/usr/bin/env python3
"""Read a level's hand-off views back: the LEF in OpenROAD with its pins held
to the sides of the level's settings, each Liberty in OpenSTA with an
insertion delay on every clock pin, the netlists linked with each corner's
SPEF and each mode's SDC, and the GDS in KLayout.

Exits 1 when a view is wrong and 2 when one is missing or a reader fails
without saying why.
"""

import argparse
import fnmatch
import os
import re
import subprocess
import sys

from check_floorplan import Unreadable, pin_side, read_settings

CORNERS = ("slow", "typ", "fast")


class Report:
    def __init__(self, level):
        self.level = level
        self.failures = 0

    def result(self, ok, what, detail):
        if not ok:
            self.failures += 1
        print(f"{'PASS' if ok else 'FAIL'} {self.level} {what}: {detail}")


def run(command, env, what):
    """A reader's lines starting "view:"; a missing view or a crash can't be judged."""
    process = subprocess.run(command, env=env, capture_output=True, text=True)
    lines = [line[len("view: "):] for line in process.stdout.splitlines() if line.startswith("view: ")]
    missing = [line for line in lines if line.startswith("missing ")]
    if missing:
        raise Unreadable(f"{what}: {missing[0]}")
    if process.returncode != 0 and not any(line.startswith(("no ", "gds ")) for line in lines):
        tail = (process.stdout + process.stderr).strip().splitlines()[-5:]
        raise Unreadable(f"{what} stopped with exit code {process.returncode}: {' | '.join(tail)}")
    return process.returncode, lines, process.stdout


def wanted_side(name, settings):
    if name == settings["PIN_CLOCK"]:
        return settings["PIN_CLOCK_SIDE"]
    base = name.split("[")[0]
    patterns = {side: settings.get(f"PINS_{side.upper()}", "").split() for side in ("west", "east", "north", "south")}
    for side in ("west", "north", "south", "east"):
        if any(fnmatch.fnmatch(base, pattern) for pattern in patterns[side]):
            return side
    return None


def clock_insertion(text):
    """{clock pin: {"min": [values], "max": [values]}} of the clock tree path arcs of a Liberty cell."""
    found = {}
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text, re.M):
        depth, end = 1, match.end()
        while depth and end < len(text):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        body = text[match.end():end]
        if not re.search(r"^\s*clock\s*:\s*true\s*;", body, re.M):
            continue
        arcs = found.setdefault(match.group(1), {"min": [], "max": []})
        for timing in re.split(r"\btiming\s*\(\s*\)", body)[1:]:
            kind = re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;", timing)
            if kind:
                tables = " ".join(re.findall(r"values\s*\(([^)]*)\)", timing))
                arcs[kind.group(1)] += [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", tables)]
    return found


def check(args, report):
    settings = read_settings(args.settings)
    design = settings["DESIGN"]
    views = args.views
    env = dict(os.environ, VIEWS_DIR=views, DESIGN=design, MODE="func")

    # LEF abstract and its pin sides
    status, lines, _ = run(["openroad", "-no_init", "-no_splash", "-exit", "flow/check_views.tcl"],
                           dict(env, CHECK="lef"), "LEF")
    macro = [line.split() for line in lines if line.startswith("macro ")]
    report.result(status == 0 and bool(macro), "lef", f"macro {design}" + (f" {macro[0][2]} x {macro[0][3]} um" if macro else " not found"))
    if not macro:
        return
    width, height = float(macro[0][2]), float(macro[0][3])
    pins = {}
    for line in lines:
        if line.startswith("pin "):
            _, name, kind, x0, y0, x1, y1 = line.split()
            pins[name] = (kind, (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2)
    signals = {name: place for name, place in pins.items() if place[0] not in ("POWER", "GROUND")}
    wrong = []
    for name, (_, x, y) in sorted(signals.items()):
        side = pin_side((x, y), (0.0, 0.0, width, height))
        wanted = wanted_side(name, settings)
        if side != wanted:
            wrong.append(f"{name} on the {side} edge, not {wanted}")
    report.result(bool(signals) and not wrong, "lef pin sides",
                  f"{len(signals)} signal pins" + (f", {len(wrong)} misplaced, such as {wrong[0]}" if wrong else ""))
    supplies = sorted(name for name, place in pins.items() if place[0] in ("POWER", "GROUND"))
    report.result(bool(supplies), "lef supply pins", " ".join(supplies) or "none")

    # Liberty at each corner, with the insertion delay of each clock pin
    status, lines, _ = run(["sta", "-no_init", "-no_splash", "-exit", "flow/check_views.tcl"],
                           dict(env, CHECK="liberty"), "Liberty")
    for corner in CORNERS:
        read = [line for line in lines if line.startswith(f"liberty {corner} ")]
        report.result(status == 0 and bool(read), f"liberty {corner}", read[0].split(None, 2)[2] if read else "not read")
        path = os.path.join(views, f"{design}_{corner}.lib")
        with open(path) as handle:
            clocks = clock_insertion(handle.read())
        missing = sorted(name for name, arcs in clocks.items() if not arcs["min"] or not arcs["max"])
        delays = [f"{name} {min(arcs['min']):.3f} to {max(arcs['max']):.3f} ns" for name, arcs in sorted(clocks.items())
                  if name not in missing]
        report.result(bool(clocks) and not missing, f"liberty {corner} clock insertion",
                      (", ".join(delays) + (f"; no clock tree path on {' '.join(missing)}" if missing else ""))
                      if clocks else "no clock pin")

    # netlist against each corner's SPEF, with the func SDC; then the fill
    # netlist with the shift SDC
    for corner in CORNERS:
        status, lines, _ = run(["sta", "-no_init", "-no_splash", "-exit", "flow/check_views.tcl"],
                               dict(env, CHECK="netlist", CORNER=corner), f"netlist at {corner}")
        ports = [int(line.split()[1]) for line in lines if line.startswith("ports ")]
        report.result(ports == [len(signals)], f"netlist {corner} ports",
                      f"{ports[0] if ports else 'none'} ports, {len(signals)} LEF signal pins")
        counts = {}
        for line in lines:
            words = line.split()
            if words[:2] == ["spef", corner]:
                counts[words[2]] = (int(words[3]), " ".join(words[4:]))
        if "unannotated" not in counts:
            raise Unreadable(f"netlist at {corner}: no annotation figure")
        missing, names = counts["unannotated"]
        unloaded, unloaded_names = counts.get("unloaded", (0, ""))
        report.result(status == 0 and missing == 0, f"spef {corner} annotation",
                      f"{missing} unannotated drivers" + (f" ({names})" if missing else "") +
                      (f"; {unloaded} drivers without a load left out, such as {unloaded_names}" if unloaded else ""))
        clocks = [line for line in lines if line.startswith("clocks ")]
        report.result(status == 0 and "done netlist" in lines and bool(clocks) and not clocks[0].startswith("clocks 0 "),
                      f"netlist {corner} with the func SDC", clocks[0] if clocks else "not read")

    status, lines, _ = run(["sta", "-no_init", "-no_splash", "-exit", "flow/check_views.tcl"],
                           dict(env, CHECK="fill", MODE="shift"), "fill netlist")
    clocks = [line for line in lines if line.startswith("clocks ")]
    cells = [line for line in lines if line.startswith("fill ")]
    report.result(status == 0 and "done fill" in lines and bool(clocks) and not clocks[0].startswith("clocks 0 "),
                  "fill netlist with the shift SDC", ", ".join(cells + clocks) or "not read")

    # GDS
    status, lines, _ = run(["klayout", "-zz", "-r", "flow/check_views_gds.py", "-rd", f"gds={views}/{design}.gds",
                            "-rd", f"design={design}", "-rd", f"blocks={settings.get('BLACKBOXES', '')}"], env, "GDS")
    report.result(status == 0, "gds", lines[-1] if lines else "not read")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--views", required=True, help="the level's folder of views")
    parser.add_argument("--settings", help="the level's flow settings; default flow/LEVEL.mk")
    args = parser.parse_args()
    args.settings = args.settings or f"flow/{args.level}.mk"

    report = Report(args.level)
    try:
        check(args, report)
    except (Unreadable, OSError, KeyError) as error:
        print(f"FAIL {args.level} views: can't be read: {error}")
        return 2
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
