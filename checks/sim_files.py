#!/usr/bin/env python3
"""Write the file lists for the reset simulation of ure_top.

The RTL list takes the design description's files, the kit's SRAM models and
a clock gate model written here. The netlist list takes the synthesized top
and partition with the kit's cell and SRAM models. Exits 2 when a file is
missing.
"""

import argparse
import glob
import json
import os
import sys

# the kit's SRAM models, wrappers after the behavioural cores they use
SRAM_MODELS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
]

CELL_MODELS = ["sg13g2_udp.v", "sg13g2_stdcell.v"]

CLOCK_GATE = """\
`timescale 1ns / 1ps

module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  // transparent while the clock is low
  always @(CLK or GATE or SCE) begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
"""


def need(path):
    if not os.path.isfile(path):
        print(f"FAIL missing {path}")
        sys.exit(2)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["rtl", "netlist"])
    parser.add_argument("--out", required=True, help="folder for the list and the generated model")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--top-rtl", help="a file that replaces rtl/ure_top.sv")
    parser.add_argument("--netlists", nargs="*", default=[], help="top and partition netlists")
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        print("FAIL PDK_ROOT is not set")
        return 2
    kit = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    os.makedirs(args.out, exist_ok=True)
    files = [need(os.path.join(kit, "sg13g2_sram", "verilog", name)) for name in SRAM_MODELS]

    if args.kind == "rtl":
        gate = os.path.join(args.out, "sg13g2_slgcp_1.v")
        with open(gate, "w") as handle:
            handle.write(CLOCK_GATE)
        files.insert(0, gate)
        with open("designs/ure_top.json") as handle:
            design = json.load(handle)
        for pattern in design["files"]:
            matches = sorted(glob.glob(pattern))
            if not matches:
                print(f"FAIL the design description's {pattern} matches no file")
                return 2
            for path in matches:
                if args.top_rtl and os.path.basename(path) == "ure_top.sv":
                    path = args.top_rtl
                files.append(need(path))
    else:
        if not args.netlists:
            print("FAIL no netlist given")
            return 2
        files = [need(os.path.join(kit, "sg13g2_stdcell", "verilog", name)) for name in CELL_MODELS] + files
        files += [need(path) for path in args.netlists]

    files.append(need(args.testbench))
    listing = os.path.join(args.out, f"{args.kind}.f")
    with open(listing, "w") as handle:
        handle.write("+define+FUNCTIONAL\n")
        handle.write("".join(os.path.abspath(path) + "\n" for path in files))
    print(listing)
    return 0


if __name__ == "__main__":
    sys.exit(main())
