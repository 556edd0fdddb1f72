#!/usr/bin/env python3
"""Write the top's parasitics of the flat timing case: small wires, but for
3 pF behind 20 kOhm on the clock of the top's flop, so that its clock comes
late and slow."""

import sys

PARTITIONS = [f"g_partition\\[{index}\\]\\.u_partition" for index in range(4)]

HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "ure_top"
*DATE ""
*VENDOR ""
*PROGRAM "tests/cases/flat_timing/make_spef.py"
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
clk_line I
data_in I
frag_any O
"""


def net(name, driver, loads, capacitance, resistance):
    pins = [driver] + loads
    lines = [f"*D_NET {name} {capacitance:g}", "*CONN"]
    for pin, direction in pins:
        lines.append(f"{'*I' if ':' in pin else '*P'} {pin} {direction}")
    lines.append("*CAP")
    for index, (pin, _) in enumerate(pins, 1):
        lines.append(f"{index} {pin} {capacitance / len(pins):g}")
    lines.append("*RES")
    for index, (pin, _) in enumerate(loads, 1):
        lines.append(f"{index} {driver[0]} {pin} {resistance:g}")
    lines.append("*END")
    return "\n".join(lines) + "\n"


def main():
    nets = [
        net("clk_line", ("clk_line", "I"),
            [("clock_buffer:A", "I")] + [(f"{part}:clk_line", "I") for part in PARTITIONS], 0.01, 20),
        net("data_in", ("data_in", "I"), [(f"{part}:data_in", "I") for part in PARTITIONS], 0.01, 20),
        net("clock_late", ("clock_buffer:X", "O"), [("any_reg:CLK", "I")], 3.0, 20000),
    ]
    for index, part in enumerate(PARTITIONS):
        nets.append(net(f"valid_{index}", (f"{part}:frag_valid", "O"), [(f"any_gate:{'ABCD'[index]}", "I")], 0.004, 20))
    nets += [
        net("any_valid", ("any_gate:X", "O"), [("any_reg:D", "I")], 0.002, 10),
        net("high", ("tie:L_HI", "O"), [("any_reg:RESET_B", "I")], 0.001, 10),
        net("frag_any", ("any_reg:Q", "O"), [("frag_any", "O")], 0.002, 10),
    ]
    with open(sys.argv[1], "w") as handle:
        handle.write(HEADER + "\n" + "\n".join(nets))


if __name__ == "__main__":
    main()
