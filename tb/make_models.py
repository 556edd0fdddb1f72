#!/usr/bin/env python3
"""Write the simulation models and file list that the bench needs outside sign-off.

The clock gate cell gets a small behavioural model of its own. The SRAM macros
use the PDK's functional models, found under PDK_ROOT. Everything goes into
build/bench/, which is never committed.
"""

import argparse
import glob
import json
import os
import sys

CLOCK_GATE_MODEL = """\
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  // enable latch, open while the clock is low
  reg enable_latched;

  always @(CLK or GATE or SCE) begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
"""

SRAM_MODELS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
]


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-root", default=root,
                        help="tree to take the design files from, such as an exported commit")
    parser.add_argument("--list", default="bench.f", help="name of the file list in build/bench")
    parser.add_argument("--bench-files", nargs="*", help="bench files in place of the top bench's")
    args = parser.parse_args()
    out = os.path.join(root, "build", "bench")
    os.makedirs(os.path.join(out, "models"), exist_ok=True)

    gate = os.path.join(out, "models", "sg13g2_slgcp_1.v")
    with open(gate, "w") as handle:
        handle.write(CLOCK_GATE_MODEL)

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("PDK_ROOT is not set")
    sram_dir = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    models = [gate]
    for name in SRAM_MODELS:
        path = os.path.join(sram_dir, name + ".v")
        if not os.path.exists(path):
            sys.exit("missing SRAM model " + path)
        models.append(path)

    with open(os.path.join(root, "designs", "ure_top.json")) as handle:
        design = json.load(handle)
    sources = []
    for pattern in design["files"]:
        sources.extend(sorted(glob.glob(os.path.join(args.rtl_root, pattern))))
    bench = [os.path.join(root, path) for path in (args.bench_files or design["bench"]["files"])]

    with open(os.path.join(out, args.list), "w") as handle:
        handle.write("+define+FUNCTIONAL\n")
        for path in models + sources + bench:
            handle.write(path + "\n")
    print(os.path.join(out, args.list))


if __name__ == "__main__":
    main()
