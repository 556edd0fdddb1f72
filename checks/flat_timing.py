#!/usr/bin/env python3
"""Run the flat timing of both levels in each mode at each corner, one router
session apiece, on the final netlists and the parasitics that sign-off
extracted. Exits 1 when a target is missed and 2 when an input is missing.
"""

import argparse
import os
import shlex
import subprocess
import sys
import tomllib

MODES = ["func", "shift"]
CORNERS = {
    "slow": {"extraction": "slow_1p08V_125C", "cells": "slow_1p08V_125C", "srams": "slow_1p08V_125C"},
    "fast": {"extraction": "fast_1p32V_m40C", "cells": "fast_1p32V_m40C", "srams": "fast_1p32V_m55C"},
}
SRAMS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]


def first_file(*paths):
    for path in paths:
        if os.path.isfile(path):
            return path
    return paths[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--router", required=True, help="command that runs a Tcl script in the router")
    parser.add_argument("--top", default="build/signoff/ure_top", help="sign-off's folder of the top")
    parser.add_argument("--partition", default="build/signoff/ure_partition", help="sign-off's folder of the partition")
    parser.add_argument("--top-netlist", help="default: the top's sign-off folder, layout/final.v")
    parser.add_argument("--partition-netlist", help="default: the partition's sign-off folder, layout/final.v")
    parser.add_argument("--top-spef", help="{corner} stands for the extraction corner; default from sign-off's folder")
    parser.add_argument("--partition-spef", help="as --top-spef")
    parser.add_argument("--sdc-dir", default="constraints")
    parser.add_argument("--out", default="build/checks/flat")
    parser.add_argument("--targets", default="checks/targets.toml")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    with open(args.targets, "rb") as handle:
        loaded = tomllib.load(handle)
    targets, hold = loaded["clock"], loaded["hold"]
    lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    lefs += [first_file(os.path.join(platform, "lef", f"{sram}.lef"), os.path.join(kit, "lef", f"{sram}.lef"))
             for sram in SRAMS]

    top_netlist = args.top_netlist or os.path.join(args.top, "layout", "final.v")
    partition_netlist = args.partition_netlist or os.path.join(args.partition, "layout", "final.v")
    top_spef = args.top_spef or os.path.join(args.top, "parasitics", "{corner}.spef")
    partition_spef = args.partition_spef or os.path.join(args.partition, "parasitics", "{corner}.spef")

    failed = 0
    unreadable = 0
    for corner in args.corners:
        views = CORNERS[corner]
        libs = [os.path.join(platform, "lib", f"sg13g2_stdcell_{views['cells']}.lib")]
        libs += [first_file(os.path.join(platform, "lib", f"{sram}_{views['srams']}.lib"),
                            os.path.join(kit, "lib", f"{sram}_{views['srams']}.lib")) for sram in SRAMS]
        for mode in args.modes:
            folder = os.path.join(args.out, f"{mode}_{corner}")
            os.makedirs(folder, exist_ok=True)
            environment = dict(os.environ,
                               FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_REPORT_DIR=folder,
                               FLAT_TOP_NETLIST=top_netlist,
                               FLAT_TOP_SPEF=top_spef.format(corner=views["extraction"]),
                               FLAT_PARTITION_NETLIST=partition_netlist,
                               FLAT_PARTITION_SPEF=partition_spef.format(corner=views["extraction"]),
                               FLAT_SDC=os.path.join(args.sdc_dir, f"ure_top.{mode}.sdc"),
                               FLAT_PARTITION_SDC=os.path.join(args.sdc_dir, f"ure_partition.{mode}.sdc"),
                               FLAT_LEFS=" ".join(lefs), FLAT_LIBS=" ".join(libs),
                               FLAT_MAX_INSERTION=str(targets["insertion_ns"]), FLAT_MAX_SKEW=str(targets["skew_ns"]),
                               FLAT_HOLD_OUTPUT_MARGIN=str(hold["output_margin_ns"]),
                               FLAT_HOLD_BOUNDARY_MARGIN=str(hold["boundary_margin_ns"]))
            log = os.path.join(folder, "timing.log")
            with open(log, "w") as handle:
                status = subprocess.run(shlex.split(args.router) + ["checks/flat_timing.tcl"], env=environment,
                                        stdout=handle, stderr=subprocess.STDOUT).returncode
            with open(log) as handle:
                lines = [line.rstrip() for line in handle if line.startswith(("PASS ", "FAIL ", "NOTE ", "partition "))]
            print("\n".join(lines))
            if status == 0 and not any(line.startswith("FAIL") for line in lines):
                continue
            if status == 2 or not lines:
                unreadable += 1
                if not lines:
                    print(f"FAIL {mode}/{corner}: the router ended with exit {status} and no result, see {log}")
            else:
                failed += 1
    print(f"flat timing: {failed} sessions with a miss, {unreadable} that could not run, of "
          f"{len(args.modes) * len(args.corners)}")
    return 2 if unreadable else 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
