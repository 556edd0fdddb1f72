#!/usr/bin/env python3

import os
import shutil
import sys

# pin, clock, late arrival at the slow and the fast corner; the early arrival
# is 0.2 ns sooner at the slow corner and 0.09 ns at the fast
TOP = [
    ("frag_data[0][0]$_DFF_P_/CLK", "clk_line", 2.100, 0.950),
    ("u_regs.ctrl[0]$_DFF_PN0_/CLK", "clk_line", 2.200, 1.000),
    ("g_pair[0].state[1]$_DFF_PN0_/CLK", "clk_line", 2.300, 1.050),
    ("u_engine_0.u_history_0.u_macro/A_CLK", "clk_line", 1.850, 0.840),
    ("u_output.g_macro[0].u_sram.u_macro/A_CLK", "clk_line", 1.700, 0.800),
    ("u_output.g_macro[0].u_sram.u_macro/B_CLK", "clk_line", 1.720, 0.805),
    ("u_ahb.hready$_DFF_PN1_/CLK", "clk_fabric", 0.476, 0.205),
    ("u_ahb.hresp$_DFF_PN0_/CLK", "clk_fabric", 0.481, 0.211),
]
# two flops and an SRAM in each partition
PARTITION = [
    ((2.050, 0.930), (2.150, 0.980), (1.750, 0.800)),
    ((2.060, 0.940), (2.160, 0.990), (1.900, 0.830)),
    ((2.000, 0.900), (2.100, 0.950), (1.700, 0.770)),
    ((2.040, 0.920), (2.140, 0.970), (1.720, 0.780)),
]
PARTITION_PINS = ["u_header.state[0]$_DFF_PN0_/CLK", "u_output.frag_desc[3]$_DFFE_PN0P_/CLK",
                  "u_context.memories[0].u_sram.u_macro/A_CLK"]
EARLY = {"slow": 0.2, "fast": 0.09}
RESULTS = {
    "slow": """PASS func/slow parasitics: 0 loaded drivers unannotated, 0 with no load
PASS func/slow setup: worst slack 0.204 ns, total negative 0.000 ns
PASS func/slow hold: worst slack 0.242 ns, total negative 0.000 ns
PASS func/slow hold, partition to top: 8 endpoints, worst slack 0.475 ns, 0 failing
PASS func/slow insertion delay clk_fabric: 0.481 ns at most over 2 clock pins, limit 5.10 ns
PASS func/slow skew clk_fabric: 0.005 ns (0.476 to 0.481 ns), limit 0.70 ns
PASS func/slow insertion delay clk_line: 2.300 ns at most over 18 clock pins, limit 5.10 ns
PASS func/slow skew clk_line: 0.600 ns (1.700 to 2.300 ns), limit 0.70 ns
""",
    "fast": """PASS func/fast parasitics: 0 loaded drivers unannotated, 0 with no load
PASS func/fast setup: worst slack 1.157 ns, total negative 0.000 ns
PASS func/fast hold: worst slack 0.058 ns, total negative 0.000 ns
FAIL func/fast hold, partition to top: 8 endpoints, worst slack -0.012 ns, 1 failing
PASS func/fast insertion delay clk_fabric: 0.211 ns at most over 2 clock pins, limit 5.10 ns
PASS func/fast skew clk_fabric: 0.006 ns (0.205 to 0.211 ns), limit 0.70 ns
PASS func/fast insertion delay clk_line: 1.050 ns at most over 18 clock pins, limit 5.10 ns
PASS func/fast skew clk_line: 0.280 ns (0.770 to 1.050 ns), limit 0.70 ns
""",
}


def pins():
    rows = list(TOP)
    for index, arrivals in enumerate(PARTITION):
        rows += [(f"u_partition_{index}/{pin}", "clk_line", slow, fast)
                 for pin, (slow, fast) in zip(PARTITION_PINS, arrivals)]
    return rows


def write(path, lines):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def read(path):
    with open(path) as handle:
        return handle.read().splitlines()


def edit(path, change):
    write(path, change(read(path)))


def variant(out, name):
    target = os.path.join(out, name)
    shutil.copytree(os.path.join(out, "good"), target)
    return target


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_cases.py OUT")
    out = sys.argv[1]
    if os.path.exists(out):
        shutil.rmtree(out)
    for column, corner in ((2, "slow"), (3, "fast")):
        lines = ["pin\tclock\tlate_rise_ns\tearly_rise_ns"]
        lines += [f"{row[0]}\t{row[1]}\t{row[column]:.6f}\t{row[column] - EARLY[corner]:.6f}" for row in pins()]
        write(os.path.join(out, "good", f"func_{corner}", "clock_arrivals.tsv"), lines)
        write(os.path.join(out, "good", f"func_{corner}", "results.txt"), RESULTS[corner].splitlines())

    # func_fast without its arrivals
    os.remove(os.path.join(variant(out, "missing_tsv"), "func_fast", "clock_arrivals.tsv"))
    # a line of func_slow without its early arrival
    edit(os.path.join(variant(out, "malformed"), "func_slow", "clock_arrivals.tsv"),
         lambda lines: lines[:3] + [lines[3].rpartition("\t")[0]] + lines[4:])
    # func_fast without its SRAM clock pins
    edit(os.path.join(variant(out, "no_sram"), "func_fast", "clock_arrivals.tsv"),
         lambda lines: [line for line in lines if "_CLK\t" not in line])
    # func_slow without the fabric clock
    edit(os.path.join(variant(out, "no_fabric"), "func_slow", "clock_arrivals.tsv"),
         lambda lines: [line for line in lines if "\tclk_fabric\t" not in line])
    # func_fast's results without the hold from partitions to top
    edit(os.path.join(variant(out, "no_hold"), "func_fast", "results.txt"),
         lambda lines: [line for line in lines if "hold, partition to top" not in line])
    # func_slow's skew of clk_line given as the greatest late less the least early arrival
    edit(os.path.join(variant(out, "skew"), "func_slow", "results.txt"),
         lambda lines: [line.replace("0.600 ns (1.700", "0.800 ns (1.500") for line in lines])
    # a top netlist with a history SRAM that the arrivals lack
    top = read(os.path.join(os.path.dirname(os.path.abspath(__file__)), "top.v"))
    extra = ["  RM_IHPSG13_1P_256x64_c2_bm_bist \\u_engine_1.u_history_0.u_macro  (.A_CLK(clknet_leaf_0_clk_line),",
             "    .A_MEN(scan_en));"]
    write(os.path.join(out, "top_extra.v"), top[:-1] + extra + top[-1:])


if __name__ == "__main__":
    main()
