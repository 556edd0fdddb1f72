#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys
import textwrap
import tomllib

from flat_timing import CORNERS, MODES

CLOCKS = ["clk_line", "clk_fabric"]
PARTITIONS = [f"u_partition_{index}" for index in range(4)]
HEADER = ["pin", "clock", "late_rise_ns", "early_rise_ns"]
NETLISTS = {"top": "build/signoff/ure_top/layout/final.v",
            "partition": "build/signoff/ure_partition/layout/final.v"}
# the macro inside rtl/ure_sram_sp_256x64.sv and rtl/ure_sram_tp_256x32.sv
MACRO_NAME = "u_macro"
SRAM_PINS = ("A_CLK", "B_CLK")
SRAM_INSTANCE = re.compile(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTED_CLOCK = re.compile(r"\.([AB]_CLK)\s*\(\s*[^)\s]")


class Refused(Exception):
    pass


def refuse(message):
    raise Refused(message)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        refuse(f"cannot read {path}: {error.strerror}")


def read_arrivals(path):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != HEADER:
        refuse(f"{path} line 1: not the header {' '.join(HEADER)}")
    pins = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 4 or not fields[0] or not fields[1]:
                raise ValueError
            late, early = float(fields[2]), float(fields[3])
            if not (math.isfinite(late) and math.isfinite(early)):
                raise ValueError
        except ValueError:
            refuse(f"{path} line {number}: not four fields of pin, clock and two arrivals: {line!r}")
        pins.append((fields[0], fields[1], late, early))
    return pins


def read_results(path, mode, corner, clocks):
    label = re.escape(f"{mode}/{corner}")
    hold_line = re.compile(rf"^(?:PASS|FAIL) {label} hold, partition to top: (.*)$")
    hold_figures = re.compile(r"^(\d+) endpoints, worst slack (-?\d+\.\d+) ns, (\d+) failing$")
    skew_line = re.compile(rf"^(?:PASS|FAIL) {label} skew (\S+): (-?\d+\.\d+) ns \((-?\d+\.\d+) to "
                           r"(-?\d+\.\d+) ns\), limit \d+\.\d+ ns$")
    hold = None
    skews = {}
    for line in read_lines(path):
        match = hold_line.match(line)
        if match:
            figures = hold_figures.match(match.group(1))
            if figures:
                hold = (int(figures.group(1)), float(figures.group(2)), int(figures.group(3)))
            elif match.group(1) == "no path found":
                hold = (0, None, 0)
            else:
                refuse(f"{path}: unparsed line {line!r}")
        match = skew_line.match(line)
        if match:
            skews[match.group(1)] = tuple(float(value) for value in match.group(2, 3, 4))
    if hold is None:
        refuse(f"{path}: no line \"hold, partition to top\" for {mode}/{corner}")
    for clock in clocks:
        if clock not in skews:
            refuse(f"{path}: no skew line of {clock} for {mode}/{corner}")
    return hold, skews


def netlist_srams(path):
    text = "\n".join(read_lines(path))
    pins = set()
    for match in SRAM_INSTANCE.finditer(text):
        name = match.group(2).lstrip("\\")
        clocks = CONNECTED_CLOCK.findall(match.group(3))
        if not clocks:
            refuse(f"{path}: {match.group(1)} {name} has no clock pin connected")
        pins.update(f"{name}/{pin}" for pin in clocks)
    if not pins:
        refuse(f"{path}: no RM_IHPSG13_* instance")
    return pins


def named_sram(pin):
    instance, _, name = pin.rpartition("/")
    return name in SRAM_PINS and re.split(r"[./]", instance)[-1] == MACRO_NAME


def tree_of(pin):
    match = re.match(r"(u_partition_\d+)/", pin)
    return match.group(1) if match else "top"


def span(values):
    return f"{min(values):.3f} to {max(values):.3f}" if values else "none"


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def section(title, underline, text):
    return [title, underline * len(title), ""] + text


def paragraph(text):
    return textwrap.wrap(text, 79, break_long_words=False, break_on_hyphens=False) + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", default="build/checks/flat", help="the flat timing check's folder, MODE_CORNER within")
    parser.add_argument("--run", required=True, help="the run whose final layouts the flat timing check read")
    parser.add_argument("--commit", required=True, help="that run's commit")
    parser.add_argument("--out", default="doc/clock_figures.rst")
    parser.add_argument("--targets", default="checks/targets.toml")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--clocks", nargs="+", default=CLOCKS)
    parser.add_argument("--top-netlist", help=f"default {NETLISTS['top']}, if it is there")
    parser.add_argument("--partition-netlist", help=f"default {NETLISTS['partition']}, if it is there")
    parser.add_argument("--names", action="store_true", help="tell SRAM clock pins by instance name only")
    args = parser.parse_args()
    try:
        return write_figures(args)
    except Refused as error:
        print(f"FAIL clock figures: {error}")
        return 1


def write_figures(args):
    if not args.run.strip() or not args.commit.strip():
        refuse("the run and its commit must be named")
    try:
        with open(args.targets, "rb") as handle:
            targets = tomllib.load(handle)["clock"]
        insertion_limit = float(targets["insertion_ns"])
        skew_limit = float(targets["skew_ns"])
        lead_least, lead_most = (float(value) for value in targets["sram_lead_ns"])
    except (OSError, KeyError, ValueError, TypeError, tomllib.TOMLDecodeError) as error:
        refuse(f"{args.targets}: no insertion_ns, skew_ns and sram_lead_ns of two values under [clock] ({error})")

    netlists = {"top": args.top_netlist, "partition": args.partition_netlist}
    srams = None
    if not args.names:
        given = any(netlists.values())
        for level in netlists:
            netlists[level] = netlists[level] or NETLISTS[level]
        if given or all(os.path.isfile(path) for path in netlists.values()):
            srams = set(netlist_srams(netlists["top"]))
            srams.update(f"{partition}/{pin}" for partition in PARTITIONS
                         for pin in netlist_srams(netlists["partition"]))
    if srams is not None:
        told = (f"SRAM clock pins are the {len(srams)} connected A_CLK and B_CLK pins of the ``RM_IHPSG13_*`` "
                f"instances in ``{netlists['top']}`` and, under each partition, ``{netlists['partition']}``.")
    else:
        told = (f"SRAM clock pins are told by name: the A_CLK and B_CLK pins of instances named "
                f"``{MACRO_NAME}``, the macro inside ``rtl/ure_sram_sp_256x64.sv`` and "
                f"``rtl/ure_sram_tp_256x32.sv``, since the netlists were not read.")

    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    figures = {}
    for mode, corner in sessions:
        folder = os.path.join(args.flat, f"{mode}_{corner}")
        if not os.path.isdir(folder):
            refuse(f"no folder {folder}; the flat timing check writes one for each mode and corner")
        pins = read_arrivals(os.path.join(folder, "clock_arrivals.tsv"))
        hold, skews = read_results(os.path.join(folder, "results.txt"), mode, corner, args.clocks)
        names = {pin for pin, _, _, _ in pins}
        if srams is None:
            sram_pins = {pin for pin in names if named_sram(pin)}
        else:
            sram_pins = names & srams
        if not sram_pins:
            refuse(f"{folder}/clock_arrivals.tsv has no SRAM clock pin")
        if srams is not None:
            absent = sorted(srams - names)
            unknown = sorted(pin for pin in names - srams if pin.rpartition("/")[2] in SRAM_PINS)
            if absent or unknown:
                example = (absent + unknown)[0]
                refuse(f"{folder}/clock_arrivals.tsv and the netlists disagree: {len(absent)} SRAM clock pins "
                       f"of the netlists have no arrival and {len(unknown)} A_CLK or B_CLK pins with an arrival "
                       f"are in no netlist, such as {example}; the netlists must be those that the check timed")
        for clock in args.clocks:
            late = [value for pin, name, value, _ in pins if name == clock]
            if not late:
                refuse(f"{folder}/clock_arrivals.tsv has no clock pin of {clock}")
            skew = max(late) - min(late)
            reported = skews[clock]
            if any(abs(ours - theirs) > 0.0006 for ours, theirs in zip((skew, min(late), max(late)), reported)):
                refuse(f"{folder}: skew of {clock} {skew:.3f} ns ({min(late):.3f} to {max(late):.3f} ns) from the "
                       f"arrivals, {reported[0]:.3f} ns ({reported[1]:.3f} to {reported[2]:.3f} ns) in results.txt")
            trees = {}
            for pin, name, value, _ in pins:
                if name == clock:
                    tree = trees.setdefault(tree_of(pin), {"flops": [], "srams": []})
                    if pin in sram_pins:
                        tree["srams"].append((pin, value))
                    else:
                        tree["flops"].append(value)
            figures[clock, mode, corner] = {"late": late, "trees": trees}
        figures[mode, corner] = hold

    def order(tree):
        return (tree != "top", tree)

    def label(mode, corner):
        return f"{mode}, {corner}"

    document = [f".. Generated by checks/clock_figures.py from the flat timing check of run {args.run} "
                f"(commit {args.commit}); do not edit.", ""]
    document += section(f"Clock figures of run {args.run}", "=", paragraph(
        f"The flat timing check (``make check-flat-timing``) times both levels together in each mode and "
        f"corner on the final layouts of run {args.run} (commit {args.commit}). These tables are taken from "
        f"its clock arrivals (``clock_arrivals.tsv``) and results (``results.txt``). Arrivals are late "
        f"rising arrivals in ns from the clock port. The top's tree reaches the clock pins outside the "
        f"partitions, and each partition's tree those under its instance. {told} Every other clock pin "
        f"is a flop's; clock gates are not counted."))

    text = paragraph(f"Least and greatest arrival at the flops and at the SRAM clock pins of each tree, "
                     f"against the limit of {insertion_limit:g} ns on every flop and SRAM clock pin "
                     f"(specification, Clocks).")
    for clock in args.clocks:
        rows = []
        for mode, corner in sessions:
            trees = figures[clock, mode, corner]["trees"]
            for tree in sorted(trees, key=order):
                flops = trees[tree]["flops"]
                sram_late = [value for _, value in trees[tree]["srams"]]
                latest = max(flops + sram_late)
                rows.append([label(mode, corner), tree, len(flops), span(flops), len(sram_late), span(sram_late),
                             f"{insertion_limit:g}", "yes" if latest <= insertion_limit else "no"])
        text += table(f"Insertion delay of {clock} (ns)",
                      ["Mode, corner", "Tree", "Flops", "Flop arrival", "SRAM pins", "SRAM arrival", "Limit",
                       "Met"], rows)
    document += section("Insertion delay", "-", text)

    text = paragraph(f"Greatest less least late arrival over the flop and SRAM clock pins of one clock "
                     f"across both levels, as the flat timing check takes it (``checks/flat_timing.tcl``), "
                     f"against {skew_limit:g} ns. Each figure agrees with the check's own line in "
                     f"``results.txt``.")
    rows = []
    for clock in args.clocks:
        for mode, corner in sessions:
            late = figures[clock, mode, corner]["late"]
            skew = max(late) - min(late)
            rows.append([clock, label(mode, corner), len(late), f"{min(late):.3f}", f"{max(late):.3f}",
                         f"{skew:.3f}", f"{skew_limit:g}", "yes" if skew <= skew_limit else "no"])
    text += table("Skew over both levels (ns)",
                  ["Clock", "Mode, corner", "Pins", "Least", "Greatest", "Skew", "Limit", "Met"], rows)
    document += section("Skew", "-", text)

    text = paragraph(f"Each tree's mean flop arrival M and the lead of its SRAM clock pins, M less the "
                     f"pin's arrival. The specification (Clocks) sets the SRAM clock pins {lead_least:g} to "
                     f"{lead_most:g} ns ahead of M at the slow corner. A lead outside that range at the slow "
                     f"corner is marked under or over; at other corners the lead is given without a mark.")
    outside = 0
    judged = 0
    for clock in args.clocks:
        rows = []
        detail = {}
        for mode, corner in sessions:
            trees = figures[clock, mode, corner]["trees"]
            for tree in sorted(trees, key=order):
                flops = trees[tree]["flops"]
                if not trees[tree]["srams"]:
                    continue
                mean = sum(flops) / len(flops) if flops else None
                lead_values = []
                marked = 0
                for pin, value in trees[tree]["srams"]:
                    lead = mean - value if mean is not None else None
                    cell = "no flop" if lead is None else f"{lead:.3f}"
                    judged += lead is not None and corner == "slow"
                    if lead is not None and corner == "slow" and not lead_least <= lead <= lead_most:
                        cell += " (under)" if lead < lead_least else " (over)"
                        marked += 1
                    if lead is not None:
                        lead_values.append(lead)
                    detail.setdefault(pin, {})[mode, corner] = cell
                outside += marked
                rows.append([label(mode, corner), tree, "none" if mean is None else f"{mean:.3f}",
                             len(trees[tree]["srams"]), span(lead_values), marked if corner == "slow" else "not judged"])
        if not rows:
            text += paragraph(f"``{clock}`` reaches no SRAM clock pin.")
            continue
        text += table(f"Mean flop arrival and SRAM clock lead of {clock} (ns)",
                      ["Mode, corner", "Tree", "M", "SRAM pins", "Lead", "Outside"], rows)
        rows = [[f"``{pin}``"] + [detail[pin].get(session, "none") for session in sessions]
                for pin in sorted(detail, key=lambda pin: (order(tree_of(pin)), pin))]
        text += table(f"Lead of each SRAM clock pin on {clock} (ns)",
                      ["SRAM clock pin"] + [label(mode, corner) for mode, corner in sessions], rows)
    document += section("SRAM clock lead", "-", text)

    text = paragraph("Worst hold slack over the paths from partition registers to top registers, from the "
                     "line \"hold, partition to top\" of ``results.txt``; the worst paths are in "
                     "``hold_partition_to_top.rpt``.")
    rows = []
    for mode, corner in sessions:
        endpoints, slack, failing = figures[mode, corner]
        rows.append([label(mode, corner), endpoints, "no path found" if slack is None else f"{slack:+.3f}",
                     failing])
    text += table("Hold, partition to top (ns)", ["Mode, corner", "Endpoints", "Worst slack", "Failing"], rows)
    document += section("Hold, partition to top", "-", text)

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(document).rstrip("\n") + "\n")
    print(f"clock figures: wrote {args.out} from {len(sessions)} modes and corners of {args.flat}, SRAM clock pins "
          f"{'by name' if srams is None else 'from the netlists'}; {outside} of {judged} SRAM clock lead figures at "
          f"the slow corner outside {lead_least:g} to {lead_most:g} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
