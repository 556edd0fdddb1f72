#!/usr/bin/env python3
"""Prove a level's netlist equal to its RTL with eqcheck.

The reference comes from gatesyn ref, the job file is written here, and both
run in the work folder's real path with their inputs one folder below it,
since eqcheck refuses symbolic links and inputs in its own folder. Only
eqcheck's exit 0 passes; every other exit, a time-out included, fails.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys


def remove_ports(text, top, ports):
    header = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"the netlist has no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            raise ValueError(f"the netlist's {top} has no port {port}")
        declaration = re.compile(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)}\s*;", re.M)
        body_start = header.end()
        body_end = text.index("endmodule", body_start)
        body, count = declaration.subn(r"\1wire\2 " + port + ";", text[body_start:body_end], count=1)
        if count != 1:
            raise ValueError(f"the netlist does not declare {port} as an output")
        text = text[:body_start] + body + text[body_end:]
    kept = [name for name in names if name not in ports]
    return text[:header.start()] + f"module {top} (" + ",\n    ".join(kept) + ");" + text[header.end():]


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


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
    parser.add_argument("--stages", help="the synthesis run's inner stages, as hints")
    parser.add_argument("--wall", type=int, default=3600, help="seconds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    for path in [args.netlist] + args.rtl + args.libs:
        if not os.path.isfile(path):
            print(f"FAIL equivalence {args.top}: missing {path}")
            return 2

    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # netlist less the outputs that the reference leaves out
    with open(args.netlist) as handle:
        text = handle.read()
    try:
        text = remove_ports(text, args.top, args.remove_ports)
    except ValueError as error:
        print(f"FAIL equivalence {args.top}: {error}")
        return 2
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(text)

    # reference from the RTL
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
    with open(os.path.join(work, "reference.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"FAIL equivalence {args.top}: the reference was not written, see {work}/reference.log")
            return 2
    with open(findings) as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    if "stop" in kinds:
        print(f"FAIL equivalence {args.top}: the reference was refused, see {findings}")
        return 2
    # an x of the text (a read past an array's end) lets the netlist take any value there
    unknown = kinds & {"x", "undriven", "full_case", "parallel_case"}

    hints = []
    if not args.stages:
        print(f"NOTE equivalence {args.top}: no synthesis stages, so eqcheck searches without hints")
    else:
        if not os.path.isdir(args.stages):
            print(f"FAIL equivalence {args.top}: no synthesis stages in {args.stages}")
            return 2
        hints = [os.path.join(inputs, "stages")]
        shutil.copytree(os.path.realpath(args.stages), hints[0])

    def pairs(items):
        return "{" + ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in items)) + "}"

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.libs)}",
        "mode: replace",
        f"golden_x: {'dont_care' if unknown else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(args.clocks)}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
    ]
    if args.resets:
        job.append(f"reset: {pairs(args.resets)}")
        job.append(f"reset_cycles: {args.reset_cycles}")
    if args.constants:
        job.append(f"constants: {pairs(args.constants)}")
    if len(args.clocks) > 1:
        # glitches and crossings between the clocks are then left unchecked
        job.append("control_rule: off")
    if hints:
        job.append(f"hints: {quoted(os.path.relpath(path, work) for path in hints)}")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    print(f"equivalence {args.top}: eqcheck in {work}, up to {args.wall} s")
    with open(os.path.join(work, "run.log"), "w") as log:
        # eqcheck's own threads setting leaves its helpers free, so the run
        # is held to as many cores as it is given
        cores = sorted(os.sched_getaffinity(0))[-args.threads:]
        status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work,
                                stdout=log, stderr=subprocess.STDOUT,
                                preexec_fn=lambda: os.sched_setaffinity(0, cores)).returncode
    with open(os.path.join(work, "run.log")) as log:
        verdict = [line.strip() for line in log if "Verdict" in line or "not equivalent" in line.lower()]
    for line in verdict[-3:]:
        print(f"  {line}")
    if status == 0:
        print(f"PASS equivalence {args.top}")
        return 0
    print(f"FAIL equivalence {args.top}: eqcheck exit {status}, see {work}/run.log")
    return 1


if __name__ == "__main__":
    sys.exit(main())
