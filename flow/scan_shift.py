#!/usr/bin/env python3
"""Shift a pseudo-random pattern through every scan chain of a netlist.

Cells are modelled from their Liberty functions (Yosys's read_liberty), the
SRAMs are empty boxes, and the clock gate has its own model. The bench holds
scan_en and test_mode high, drives every clock, and checks each scan output
against the bit that entered its chain as many cycles earlier as the chain
has flops. Any mismatch or unknown value after the first pass fails.
"""

import argparse
import os
import re
import subprocess
import sys

EXTRA_CYCLES = 64


def read_chains(specs):
    chains = {}
    for spec in specs:
        path, _, offset = spec.partition(":")
        offset = int(offset or 0)
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 4 or fields[0] != "chain":
                    sys.exit(f"scan shift: {path}:{number}: unreadable line: {line.rstrip()}")
                index = int(fields[1]) + offset
                if index in chains:
                    sys.exit(f"scan shift: chain {index} is given twice")
                chains[index] = int(fields[2])
    if not chains:
        sys.exit("scan shift: no chains given")
    return chains


def module_ports(netlists, top):
    """Directions and widths of the top module's ports."""
    for path in netlists:
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"\bmodule\s+\\?%s\b.*?;(.*?)\bendmodule\b" % re.escape(top), text, re.S)
        if not match:
            continue
        ports = {}
        for direction, width, names in re.findall(r"\b(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", match.group(1)):
            for name in names.split(","):
                name = name.strip()
                if name:
                    ports[name] = (direction, width)
        return ports
    sys.exit(f"scan shift: no module {top} in {' '.join(netlists)}")


def bench(top, ports, chains, clocks):
    width = max(chains) + 1
    longest = max(chains.values())
    cycles = longest + EXTRA_CYCLES
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;"]
    for name, (direction, span) in sorted(ports.items()):
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {span or ''} {name};")
    lines.append(f"  logic [{width - 1}:0] pattern;")
    lines.append(f"  logic [{width - 1}:0] history [0:{cycles}];")
    lines.append("  int errors = 0;")
    lines.append("  int checked = 0;")
    lines.append(f"  {top} dut (" + ", ".join(f".{name}({name})" for name in sorted(ports)) + ");")
    lines.append("")
    lines.append("  initial begin")
    for name, (direction, span) in sorted(ports.items()):
        if direction != "input":
            continue
        if name in clocks:
            value = "1'b0"
        elif name in ("scan_en", "test_mode") or re.match(r"rst_\w*_n$", name):
            value = "'1"
        else:
            value = "'0"
        lines.append(f"    {name} = {value};")
    lines.append("    pattern = '0;")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("      for (int chain = 0; chain < $bits(pattern); chain++)")
    lines.append("        pattern[chain] = $urandom_range(0, 1);")
    lines.append("      history[cycle] = pattern;")
    lines.append("      scan_in = pattern;")
    lines.append("      #10;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b1;")
    lines.append("      #10;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b0;")
    lines.append("      #1;")
    for index, length in sorted(chains.items()):
        lines.append(f"      if (cycle + 1 >= {length}) begin")
        lines.append("        checked++;")
        lines.append(f"        if (scan_out[{index}] !== history[cycle + 1 - {length}][{index}]) begin")
        lines.append("          errors++;")
        lines.append("          if (errors <= 20)")
        lines.append(f"            $display(\"scan shift: chain {index} cycle %0d gives %b, expected %b\", cycle, scan_out[{index}], history[cycle + 1 - {length}][{index}]);")
        lines.append("        end")
        lines.append("      end")
    lines.append("    end")
    lines.append(f"    $display(\"scan shift: {len(chains)} chains, %0d bits checked, %0d mismatches\", checked, errors);")
    lines.append("    if (errors != 0) $error(\"scan shift failed\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists, the top's module among them")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", nargs="+", required=True, help="chain files (chain INDEX FLOPS CLOCK), each with an optional :OFFSET")
    parser.add_argument("--cells", required=True, help="Liberty of the standard cells")
    parser.add_argument("--boxes", nargs="*", default=[], help="Liberty of macros that are empty boxes here")
    parser.add_argument("--models", nargs="*", default=[], help="own models of cells that Liberty does not describe")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    simulator = os.environ.get("SIM_RUN")
    if not simulator:
        sys.exit("scan shift: SIM_RUN names no simulator")
    chains = read_chains(args.chains)
    ports = module_ports(args.netlist, args.top)
    for port in ("scan_in", "scan_out", "scan_en", "test_mode", *args.clocks):
        if port not in ports:
            sys.exit(f"scan shift: {args.top} has no port {port}")

    os.makedirs(args.work, exist_ok=True)
    cells = os.path.join(args.work, "cells.v")
    script = f"read_liberty -ignore_miss_func {args.cells}; write_verilog -noattr {cells}"
    models = [cells]
    if args.boxes:
        boxes = os.path.join(args.work, "boxes.v")
        script += "; design -reset; " + "".join(f"read_liberty -lib {path}; " for path in args.boxes)
        script += f"write_verilog -noattr -blackboxes {boxes}"
        models.append(boxes)
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"scan shift: cell models failed:\n{result.stderr}")

    bench_file = os.path.join(args.work, "scan_shift_bench.sv")
    with open(bench_file, "w") as handle:
        handle.write(bench(args.top, ports, chains, args.clocks))
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        for path in [*models, *args.models, *args.netlist, bench_file]:
            handle.write(os.path.abspath(path) + "\n")

    log = os.path.join(args.work, "simulation.log")
    with open(log, "w") as handle:
        status = subprocess.run(simulator.split() + [file_list, "scan_shift_bench"], stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        text = handle.read()
    summary = re.findall(r"scan shift: (\d+) chains, (\d+) bits checked, (\d+) mismatches", text)
    for line in text.splitlines():
        if line.startswith("scan shift:"):
            print(line)
    if status != 0 or not summary:
        print(f"scan shift: FAIL, simulator exit {status}, log in {log}")
        return 1
    count, checked, errors = map(int, summary[-1])
    expected = sum(max(0, max(chains.values()) + EXTRA_CYCLES - length + 1) for length in chains.values())
    if count != len(chains) or errors or checked != expected:
        print(f"scan shift: FAIL, {errors} mismatches, {checked} of {expected} bits checked")
        return 1
    print(f"scan shift: PASS, {len(chains)} chains, longest {max(chains.values())} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
