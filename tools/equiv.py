#!/usr/bin/env python3
"""Prove a level's netlist equal to its RTL with eqcheck, directly or
through a synthesis of the same RTL. Only eqcheck's exit 0 passes."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time


# scan data pin of the kit's scan flops, with its net
SCAN_DATA = re.compile(r"\.SCD\((?:[^()]|\([^()]*\))*\)")


# instances that synthesis named after a register of the text
REGISTER = re.compile(r"^\s*\w+\s+\\?(\S*\$_D\S*)\s*\(", re.M)


class Refused(Exception):
    pass


def remove_ports(text, top, ports):
    header = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        raise Refused(f"the netlist has no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            raise Refused(f"the netlist's {top} has no port {port}")
        declaration = re.compile(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)}\s*;", re.M)
        body_start = header.end()
        body_end = text.index("endmodule", body_start)
        body, count = declaration.subn(r"\1wire\2 " + port + ";", text[body_start:body_end], count=1)
        if count != 1:
            raise Refused(f"the netlist does not declare {port} as an output")
        text = text[:body_start] + body + text[body_end:]
    kept = [name for name in names if name not in ports]
    return text[:header.start()] + f"module {top} (" + ",\n    ".join(kept) + ");" + text[header.end():]


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def pairs(items):
    return "{" + ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in items)) + "}"


def copy_netlist(source, target, top, ports):
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(remove_ports(text, top, ports))


def write_reference(args, inputs, log_path):
    reference = os.path.join(inputs, "ref.v")
    findings = os.path.join(inputs, "findings.txt")
    command = ["gatesyn", "ref", "--top", args.top, "-o", reference, "--findings", findings]
    for lib in args.libs:
        command += ["--lib", os.path.realpath(lib)]
    for box in args.blackboxes:
        command += ["--blackbox", box]
    for port in args.remove_ports:
        command += ["--remove-port", port]
    command += [os.path.realpath(path) for path in args.rtl]
    with open(log_path, "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise Refused(f"the reference was not written, see {log_path}")
    with open(findings) as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    if "stop" in kinds:
        raise Refused(f"the reference was refused, see {findings}")
    # an x of the text (a read past an array's end) lets the netlist take any value there
    return bool(kinds & {"x", "undriven", "full_case", "parallel_case"})


def copy_stages(stages, target, boxes):
    # The stages instantiate the black boxes without defining them, and a
    # stage that names an undefined module is left out of the hints, so each
    # copy gets the boxes' ports appended.
    shutil.copytree(os.path.realpath(stages), target)
    with open(boxes) as handle:
        definitions = handle.read()
    for name in os.listdir(target):
        if name.endswith(".v"):
            with open(os.path.join(target, name), "a") as handle:
                handle.write("\n" + definitions)


def common_lines(args, budget):
    return [
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.libs)}",
        f"clock: {quoted(args.clocks)}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"budget_wall_s: {budget}",
        f"threads: {args.threads}",
    ]


def run_job(name, work, lines, args, budget):
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"equivalence {args.top}, {name}: eqcheck in {work}, up to {budget} s")
    log_path = os.path.join(work, "run.log")
    start = time.time()
    with open(log_path, "w") as log:
        # eqcheck's own threads setting leaves its helpers free, so the run
        # is held to as many cores as it is given
        cores = sorted(os.sched_getaffinity(0))[-args.threads:]
        try:
            status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=budget + 300,
                                    preexec_fn=lambda: os.sched_setaffinity(0, cores)).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    elapsed = time.time() - start
    with open(log_path) as log:
        verdict = [line.strip() for line in log if "Verdict" in line]
    for line in verdict[-1:]:
        print(f"  {line}")
    try:
        with open(os.path.join(work, "report.json")) as handle:
            report = json.load(handle)
        stores = report["counted"]["stores"]
        print(f"  registers and stores {stores[0]} and {stores[1]}, hints: {report.get('hints', '')}")
    except (OSError, KeyError, ValueError):
        print("  no readable report")
    print(f"  {elapsed:.0f} s, eqcheck exit {status}")
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--resets", nargs="*", default=[], help="NAME=LEVEL, the level that resets")
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--constants", nargs="*", default=[], help="NAME=VALUE, inputs held in both designs")
    parser.add_argument("--remove-ports", nargs="*", default=[], help="outputs taken off both designs")
    parser.add_argument("--blackboxes", nargs="*", default=[])
    parser.add_argument("--synthesis", help="folder of a synthesis of the same RTL: synth.v and stages/")
    parser.add_argument("--wall", type=int, default=600, help="seconds for each job")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    needed = [args.netlist] + args.rtl + args.libs
    if args.synthesis:
        needed.append(os.path.join(args.synthesis, "synth.v"))
        needed.append(os.path.join(args.synthesis, "stages", "ladder.txt"))
    for path in needed:
        if not os.path.isfile(path):
            print(f"FAIL equivalence {args.top}: missing {path}")
            return 2

    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    rtl_work = os.path.join(work, "rtl")
    rtl_inputs = os.path.join(rtl_work, "in")
    os.makedirs(rtl_inputs)

    candidate = args.synthesis and os.path.join(args.synthesis, "synth.v") or args.netlist
    try:
        unknown = write_reference(args, rtl_inputs, os.path.join(rtl_work, "reference.log"))
        copy_netlist(candidate, os.path.join(rtl_inputs, "net.v"), args.top, args.remove_ports)
    except Refused as error:
        print(f"FAIL equivalence {args.top}: {error}")
        return 2
    boxes = os.path.join(rtl_inputs, "ref.v.boxes")

    # the RTL against the synthesis, or against the netlist alone
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "mode: replace",
        f"golden_x: {'dont_care' if unknown else 'free'}",
        "coarse_cells: true",
    ] + common_lines(args, args.wall)
    # Ticks under reset count only where one clock drives every register.
    # With several clocks the reset is applied with no tick, and glitches and
    # crossings between the clocks are left unchecked.
    if args.resets:
        lines.append(f"reset: {pairs(args.resets)}")
        lines.append(f"reset_cycles: {args.reset_cycles}")
    if args.constants:
        lines.append(f"constants: {pairs(args.constants)}")
    if len(args.clocks) > 1:
        lines.append("control_rule: off")
    if args.synthesis:
        copy_stages(os.path.join(args.synthesis, "stages"), os.path.join(rtl_inputs, "stages"), boxes)
        lines.append("hints: ['in/stages']")
    status = run_job("RTL to synthesis" if args.synthesis else "RTL to netlist", rtl_work, lines, args, args.wall)
    if status != 0:
        print(f"FAIL equivalence {args.top}: eqcheck exit {status}, see {rtl_work}/run.log")
        return 1
    if not args.synthesis:
        print(f"PASS equivalence {args.top}")
        return 0

    # the synthesis against the netlist, register by register
    layout_work = os.path.join(work, "layout")
    layout_inputs = os.path.join(layout_work, "in")
    os.makedirs(layout_inputs)
    shutil.copy(os.path.join(rtl_inputs, "net.v"), os.path.join(layout_inputs, "synth.v"))
    shutil.copy(boxes, os.path.join(layout_inputs, "boxes.v"))
    try:
        copy_netlist(args.netlist, os.path.join(layout_inputs, "net.v"), args.top, args.remove_ports)
    except Refused as error:
        print(f"FAIL equivalence {args.top}: {error}")
        return 2
    # a layout of other RTL shows here at once, and in eqcheck only after minutes
    with open(os.path.join(layout_inputs, "synth.v")) as handle:
        synthesized = set(REGISTER.findall(handle.read()))
    with open(os.path.join(layout_inputs, "net.v")) as handle:
        laid_out = set(REGISTER.findall(handle.read()))
    for missing, side, other in ((synthesized - laid_out, "synthesis", "netlist"),
                                 (laid_out - synthesized, "netlist", "synthesis")):
        if missing:
            print(f"NOTE equivalence {args.top}: {len(missing)} registers of the {side} have no namesake "
                  f"in the {other}, such as {', '.join(sorted(missing)[:3])}")

    lines = [
        "input_paths:",
        "  - ['in/synth.v', 'in/boxes.v']",
        "  - ['in/net.v', 'in/boxes.v']",
        "registers: paired",
    ] + common_lines(args, args.wall)
    if args.constants:
        lines.append(f"constants: {pairs(args.constants)}")
    # The scan chains join flops of the line clock to flops behind clock
    # gates, a crossing that the synthesis lacks even though scan_en holds it
    # shut, so the control rule is off here and judged in the next job.
    lines.append("control_rule: off")
    status = run_job("synthesis to netlist", layout_work, lines, args, args.wall)
    if status != 0:
        print(f"FAIL equivalence {args.top}: eqcheck exit {status}, see {layout_work}/run.log")
        return 1

    # the control rule on a copy of the netlist whose scan data pins are
    # tied low, which leaves clock and reset trees and clock gates to judge
    control_work = os.path.join(work, "controls")
    control_inputs = os.path.join(control_work, "in")
    os.makedirs(control_inputs)
    for name in ("synth.v", "boxes.v"):
        shutil.copy(os.path.join(layout_inputs, name), os.path.join(control_inputs, name))
    with open(os.path.join(layout_inputs, "net.v")) as handle:
        text = handle.read()
    pins = text.count(".SCD(")
    text, tied = SCAN_DATA.subn(".SCD(1'b0)", text)
    if tied != pins:
        print(f"FAIL equivalence {args.top}: the scan data pins could not all be tied low")
        return 2
    with open(os.path.join(control_inputs, "net.v"), "w") as handle:
        handle.write(text)
    print(f"equivalence {args.top}: {tied} scan data pins tied low for the control rule")
    status = run_job("clock and reset controls", control_work, lines[:-1], args, args.wall)
    if status != 0:
        print(f"FAIL equivalence {args.top}: eqcheck exit {status}, see {control_work}/run.log")
        return 1
    print(f"PASS equivalence {args.top}")
    return 0

if __name__ == "__main__":
    sys.exit(main())
